# ============================================================================
# repair_place.tcl : setup repair on the global placement
# ============================================================================

# The stock place stage repairs only slew and capacitance. Setup is repaired
# here at the slow corner, ahead of legalization, so that the placed database
# already shows what the RTL can reach.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0 -verbose
report_worst_slack -max -digits 1
report_tns -digits 1

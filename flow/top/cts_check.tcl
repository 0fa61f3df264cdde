# ============================================================================
# cts_check.tcl : functional timing after shift repair, clock summary
# ============================================================================
# Setup lost to the hold buffers is repaired again here. Hold is not,
# because with both corners loaded it would see the false core_clk to
# cfg_clk hold (cts.tcl).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_3_cts_removal.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
# Clock net delays of the tree stage (clock_delays.tcl)
source $::env(SAROD_ROOT)/flow/top/clock_delays.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

if {[worst_slack -max] < 0} {
  repair_timing_helper -setup
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
  puts [format "cts: %-4s setup wns %7.1f tns %9.1f  hold wns %7.1f tns %9.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
source [file join [file dirname [info script]] clock_summary.tcl]

write_db $::env(RESULTS_DIR)/4_4_cts_check.odb

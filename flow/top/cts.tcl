# ============================================================================
# cts.tcl : clock taps, scan ports, timing repair
# ============================================================================

# Port budgets follow the built tree. SDC_FILE is unset in this stage, so
# the flow SDC comes under a name of its own.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_taps.tcl]

source [file join [file dirname [info script]] scan_ports.tcl]

# scan_enable and test_mode are free in the flow constraints, so their nets
# get buffer trees here
repair_design
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair in functional timing
# ----------------------------------------------------------------------------
# With both corners in one session, cfg_clk takes the slow corner's latency
# up to its gate at the fast corner too, which shows over 100 ps of hold
# between core_clk and cfg_clk that sign-off, one corner at a time, does not
# see. Those paths are left out of hold repair here and repaired in a
# session with the fast corner alone (cts_cfg_hold.tcl).
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
unset_path_exceptions -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# ============================================================================
# cts.tcl : constraints against the built tree, then timing repair
# ============================================================================

# Port delays refer to the mean register arrival once the tree exists
set ::clock_tree_built 1
read_sdc $::env(PORT_FLOW_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# ============================================================================
# cts_cfg_hold.tcl : hold repair at the fast corner alone
# ============================================================================
# With only the fast corner loaded, cfg_clk's latency is the fast corner's
# own, so the hold between core_clk and cfg_clk that cts.tcl leaves out is
# repaired here as sign-off sees it.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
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

report_worst_slack -min
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_tns -min

write_db $::env(RESULTS_DIR)/4_2_cts_cfg_hold.odb

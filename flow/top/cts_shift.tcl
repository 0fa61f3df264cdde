# ============================================================================
# cts_shift.tcl : hold repair in scan shift timing after the tree
# ============================================================================
# Shift mode clocks every tree from one port, so paths between the
# core_clk, cfg_clk and rx_clk trees need hold buffers that functional
# timing does not ask for.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_2_cts_cfg_hold.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SHIFT_SDC)

# With test_mode at 1 the divider gate's SE pin is constant 1, and OpenSTA
# then passes no rising edge through an ICG, so the cfg_clk registers would
# be unclocked here. Sign-off times them, so the pin is left unknown in this
# session only.
set_logic_dc [get_pins -of [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]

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

write_db $::env(RESULTS_DIR)/4_3_cts_shift.odb

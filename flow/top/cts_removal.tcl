# ============================================================================
# cts_removal.tcl : removal repair at the fast corner alone in shift timing
# ============================================================================
# The fast corner is loaded alone, since with two corners cfg_clk takes the
# slow latency up to its gate.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_3_cts_shift.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SHIFT_SDC)
# With SE held at 1 the divider gate passes no edge (as in cts_shift.tcl)
set_logic_dc [get_pins -of [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
# Clock net delays of the tree stage (clock_delays.tcl)
source $::env(SAROD_ROOT)/flow/top/clock_delays.tcl

source [file join [file dirname [info script]] removal_chains.tcl]
# Routed wires took 22 ps of removal slack from global route's figure
# (run top-route-4) and 31 ps from the tree stage's (trial trunk5), on
# u_rst_cfg at FF in shift
set margin [expr {$::env(HOLD_SLACK_MARGIN) + 30.0}]
set chains [removal_chains removal $margin]

if {$chains} {
  set_dont_use $::env(DONT_USE_CELLS)
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  removal_report $margin
}
report_worst_slack -min

write_db $::env(RESULTS_DIR)/4_3_cts_removal.odb

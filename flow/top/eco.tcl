# ============================================================================
# eco.tcl : slew, setup, hold and removal repair after global route
# ============================================================================

# Only the nets that this stage changes are routed globally again. The scan
# ports' buffers and test_mode gates come earlier, with the tree
# (scan_ports.tcl).

set source $::env(ECO_SOURCE)
set out    $::env(RESULTS_DIR)
# Setup is repaired up to this slack (ps), since detailed routing took 25
# to 45 ps from paths that passed here. fabric_outN_ready into the out_data
# enables ended at -23.8 ps after passing this stage (run top-route-4).
set setup_margin 30

proc fail {text} {
  puts "eco: FAIL $text"
  exit 1
}

# ECO_MODE=hold runs the hold repair of the same stage at FF alone, after
# the setup round has added its buffers, and ECO_MODE=removal the removal
# chains of removal_chains.tcl in shift timing at FF
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "setup"}]
set corner [dict get {setup slow hold fast removal fast} $mode]
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $source
set block [ord::get_db_block]
set ::clock_tree_built 1
set trial [expr {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)}]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {![grt::have_routes]} { fail "$source holds no global routes" }
# Placement parasitics, since with global-route ones insert_buffer
# legalizes each new buffer at once and stops in the detailed placer
# (signal 8 in Opendp::pointOffMacro, run top-route-2)
estimate_parasitics -placement
# Clock net delays of the tree stage (clock_delays.tcl), for the one
# corner loaded here
set ::clock_delays_corner $corner
source $::env(SAROD_ROOT)/flow/top/clock_delays.tcl
# The constraints come after the wires and the clock net delays, as
# sign-off reads its constraints after the wires: the port budgets count
# from the register nearest the clock's mean arrival, which the SDC picks
# when it is read (at_mean_arrival), and read before them it picked one on
# arrivals without wires (6.8 ps earlier at FF than sign-off's on the
# routed top, run top-eco-4)
if {$mode eq "removal"} {
  read_sdc $::env(TOP_SHIFT_SDC)
  # With SE held at 1 the divider gate passes no edge (as in cts_shift.tcl)
  set_logic_dc [get_pins -of [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
} else {
  set ::env(SIGNOFF_ROLE) $corner
  read_sdc $::env(SAROD_ROOT)/constraints/sarod_ckpt_func.sdc
  unset ::env(SIGNOFF_ROLE)
}
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

puts "eco: before, [expr {$mode eq "removal" ? "shift" : "func"}] at $corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# State before the edits
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  set pins [lmap it [$net getITerms] { list [[$it getInst] getName] [[$it getMTerm] getName] }]
  lappend pins {*}[lmap bt [$net getBTerms] { $bt getName }]
  return [lsort $pins]
}
array set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} { set pins_before([$net getName]) [net_pins $net] }
}

global_route -start_incremental
remove_fillers

# ----------------------------------------------------------------------------
# Slew, capacitance and setup at SS, or hold or removal at FF
# ----------------------------------------------------------------------------

# test_mode and scan_enable hold constants in func, so their nets carry no
# slew there and repair_design passes them by. The scan port gates load
# test_mode further (117 pins over the slew limit at SS, run top-route-2).
# Both are freed for the slew repair and held again for setup.
# Routed wires gave up to 24% more slew than placement wires at the same
# pins (place13050/A at 0.397 ns against the 0.32 ns limit, run top-route-6),
# so slew is repaired with that margin.
set slew_margin 25
if {$mode eq "setup"} {
  unset_case_analysis [get_ports {scan_enable test_mode}]
  repair_design -slew_margin $slew_margin -verbose
  report_check_types -max_slew -max_capacitance -violators
  set_case_analysis 0 [get_ports {scan_enable test_mode}]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
} elseif {$mode eq "hold"} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
} else {
  source $::env(SAROD_ROOT)/flow/top/removal_chains.tcl
  # Routed wires took 22 ps of removal slack from global route's figure
  # (run top-route-4) and 31 ps from the tree stage's (trial trunk5), on
  # u_rst_cfg at FF in shift
  set removal_margin [expr {$::env(HOLD_SLACK_MARGIN) + 30.0}]
  removal_chains eco_removal $removal_margin
}

# ----------------------------------------------------------------------------
# Legalize what changed, and route its nets again
# ----------------------------------------------------------------------------

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {![info exists before($name)] || $before($name) ne $now} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A site of room on each side of a new or resized cell, which keeps the
# neighbours' pins reachable (DRT-1231 in the partition's ECO otherwise)
set_placement_padding -instances [get_cells [lmap inst $changed { $inst getName }]] -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[info exists before($name)] && $before($name) eq $now} continue
  foreach it [$inst getITerms] {
    set n [$it getNet]
    if {$n ne "NULL" && [$n getSigType] eq "SIGNAL"} { dict set nets [$n getName] $n }
  }
}
# Nets whose pins changed
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set nets $name $net
  }
}
puts "eco: [llength $changed] instances new, moved or resized; [dict size $nets] nets changed"

puts "eco: after the edits, [expr {$mode eq "removal" ? "shift" : "func"}] at $corner"
if {$mode eq "removal"} { removal_report $removal_margin }
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach path [sta::find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
  puts "eco: [format %.1f [expr {[$path slack] * 1e12}]] [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}
if {$trial} { exit 0 }

global_route -end_incremental
write_db $::env(ECO_OUT)

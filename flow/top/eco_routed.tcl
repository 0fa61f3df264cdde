# ============================================================================
# eco_routed.tcl : setup and slew repair on the routed top, extracted wires
# ============================================================================

# The global-route ECO (eco.tcl) repairs setup with placement wires, which
# read the top 30 ps better than the routed database: it closed func setup at
# SS to +5.0 ps, and sign-off then read -28.1 ps on 90 endpoints (run
# top-route-2). This stage takes the routed database, extracts its wires with
# the kit's rules, repairs slew and func setup at SS against them, legalizes
# only the new and resized cells, and routes again only the nets whose pins
# changed (and, on DRT-1231, the nets of the named pins too).
#
# Run by top.mk (top-route-fix): ECO_SOURCE names the routed database
# (5_route_flow.odb, the flow's own 5_route.odb), ECO_OUT the database to
# write (5_route.odb), from which the flow's final stages go on. ECO_TRIAL=1
# stops after the repair, before legalization and routing.

set source $::env(ECO_SOURCE)
set setup_margin 8

proc fail {text} {
  puts "eco_routed: FAIL $text"
  exit 1
}

foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $source
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) slow
read_sdc $::env(SAROD_ROOT)/constraints/sarod_ckpt_func.sdc
unset ::env(SIGNOFF_ROLE)
set trial [expr {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)}]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {![file exists $::env(RCX_RULES)]} { fail "no extraction rules $::env(RCX_RULES)" }
# The mesh layers' resistance and the clock tap nets renamed apart from
# their buffers, as the final report does, so that the SPEF names them all
source $::env(SAROD_ROOT)/flow/top/final_prepare.tcl

proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_route_eco.spef
  write_spef $spef
  read_spef $spef
}
extract

proc report {when} {
  puts "eco_routed: $when, func at SS, extracted wires"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  set n 0
  foreach path [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] { incr n }
  puts "eco_routed: $n endpoints with negative setup slack"
}
report before
unset_case_analysis [get_ports {scan_enable test_mode}]
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports {scan_enable test_mode}]

# Placement and master of every instance, and the pins of every signal
# net, before the edits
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

# Slew with scan_enable and test_mode free (their nets hold constants in
# func, where repair_design would pass them by), then func setup
unset_case_analysis [get_ports {scan_enable test_mode}]
repair_design -verbose
set_case_analysis 0 [get_ports {scan_enable test_mode}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
report "after repair, wires of the routed nets as extracted"
if {$trial} { exit 0 }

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
if {[llength $changed] == 0} {
  puts "eco_routed: the repair changed no instance; the routed database is written as it was"
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(ECO_OUT)
  exit 0
}
set_placement_padding -instances [get_cells [lmap inst $changed { $inst getName }]] -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[info exists before($name)] && $before($name) eq $now} continue
  foreach it [$inst getITerms] {
    set n [$it getNet]
    if {$n ne "NULL" && [$n getSigType] eq "SIGNAL"} { dict set nets [$n getName] $n }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set nets $name $net
  }
}
puts "eco_routed: [llength $changed] instances new, moved or resized; [dict size $nets] nets routed again"

source $::env(SAROD_ROOT)/flow/common/eco_route.tcl
::eco_route::route $block $nets $::env(REPORTS_DIR)/5_route_eco_drc.rpt $::env(NUM_CORES)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract
report "after routing"
write_db $::env(ECO_OUT)

# ============================================================================
# eco.tcl : port buffers, scan port gates, slew and setup after global route
# ============================================================================

# The scan stitch joins the scan ports to the partitions' scan pins and to
# the last flop of chains 8 to 10 after the flow's port buffers, so those
# ports have no buffer of their own and the partitions drive the west edge
# across the die without repeaters (u_port3/scan_out[1] to scan_out[7]:
# 1.5 ns slew, -562 ps of setup at global route, run top-layout on
# port-route-2). This stage, between global and detailed routing, gives each
# such port a buffer and a test_mode gate, repairs slew and capacitance, and
# repairs functional setup at SS with placement parasitics. Only the nets
# that it changes are routed globally again.
#
# Run by top.mk: ECO_SOURCE names the global-routed database, ECO_OUT the
# database to write. ECO_TRIAL=1 stops before writing it.

set source $::env(ECO_SOURCE)
set out    $::env(RESULTS_DIR)
set port_buffer BUFx4f_ASAP7_75t_R

proc fail {text} {
  puts "eco: FAIL $text"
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
set_wire_rc -clock -layer M5
if {![grt::have_routes]} { fail "$source holds no global routes" }
# Placement parasitics: with global-route ones, insert_buffer legalizes each
# new buffer at once and stops in the detailed placer (signal 8 in
# Opendp::pointOffMacro, run top-route-2)
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

puts "eco: before, func at SS"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -violators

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

# ----------------------------------------------------------------------------
# A buffer at every signal port
# ----------------------------------------------------------------------------

proc is_buffer {master} {
  regexp {^(BUF|HB)} [$master getName]
}

set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {[string match *clk* $name]} continue
  set iterms [$net getITerms]
  set buffered [expr {[llength $iterms] == 1 && [is_buffer [[[lindex $iterms 0] getInst] getMaster]]}]
  if {$buffered || [llength $iterms] == 0} continue
  # A tied output does not switch
  if {[llength $iterms] == 1 && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  lassign [$bterm getFirstPinLocation] ok x y
  set dbu [$block getDbUnitsPerMicron]
  set where [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {[$bterm getIoType] eq "OUTPUT"} {
    insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $name] -location $where \
      -buffer_name eco_port -net_name eco_port_net
  } else {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -location $where \
      -buffer_name eco_port -net_name eco_port_net
  }
  incr added
  puts "eco: buffer at port $name"
}
puts "eco: $added port buffers"

# ----------------------------------------------------------------------------
# Scan ports gated by test_mode
# ----------------------------------------------------------------------------

# Partition 3's chains leave 300 um from the west edge after a 404 ps clock
# to output inside the partition, so in func the scan_out ports cannot meet
# the west edge's 485 ps budget. They carry nothing in func: an AND with
# test_mode ahead of each scan_out port buffer holds them at 0 there, as the
# RTL ties scan_out, and passes the chains in shift and capture. The scan_in
# ports stay ungated: a gate there changes the function seen at the
# partitions' scan_in pins, which the equivalence of the partition copies
# does not allow (8 scan_in pins in sign-off's equiv check, run top-route-2).
set and_cell AND2x2_ASAP7_75t_R
set and_master [[ord::get_db] findMaster $and_cell]
if {$and_master eq "NULL"} { fail "no master $and_cell" }
set test_net [[[$block findBTerm test_mode] getNet] getName]
set test_loads [[$block findNet $test_net] getITerms]
if {[llength $test_loads] == 1 && [is_buffer [[[lindex $test_loads 0] getInst] getMaster]]} {
  # the port buffer's output
  foreach it [[[lindex $test_loads 0] getInst] getITerms] {
    if {[$it isOutputSignal]} { set test_net [[$it getNet] getName] }
  }
}
set gated 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_out* $name]} continue
  set port_net [$bterm getNet]
  set iterms [$port_net getITerms]
  if {[llength $iterms] != 1} { fail "port $name has [llength $iterms] pins after buffering" }
  set buffer [[lindex $iterms 0] getInst]
  foreach it [$buffer getITerms] {
    if {[$it isInputSignal]} { set buf_in $it }
    if {[$it isOutputSignal]} { set buf_out $it }
  }
  # The AND goes on the buffer's far side: its input for an output port,
  # its output for an input port
  set far [expr {[$bterm getIoType] eq "OUTPUT" ? $buf_in : $buf_out}]
  set far_net [$far getNet]
  lassign [$buffer getLocation] x y
  incr gated
  set gate [odb::dbInst_create $block $and_master eco_scan_gate_$gated]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set mid [odb::dbNet_create $block eco_scan_net_$gated]
  if {[$bterm getIoType] eq "OUTPUT"} {
    # chain -> AND -> buffer -> port
    $buf_in disconnect
    $buf_in connect $mid
    [$gate findITerm A] connect $far_net
    [$gate findITerm Y] connect $mid
  } else {
    # port -> buffer -> AND -> loads
    $buf_out disconnect
    $buf_out connect $mid
    [$gate findITerm A] connect $mid
    [$gate findITerm Y] connect $far_net
  }
  [$gate findITerm B] connect [$block findNet $test_net]
}
puts "eco: $gated scan ports gated by test_mode ($test_net)"

# ----------------------------------------------------------------------------
# Slew, capacitance, then functional setup at SS
# ----------------------------------------------------------------------------

# test_mode and scan_enable hold constants in func, so their nets carry no
# slew there and repair_design passes them by; the gates above load
# test_mode further (117 pins over the slew limit at SS, run top-route-2).
# Both are freed for the slew repair and held again for setup.
unset_case_analysis [get_ports {scan_enable test_mode}]
repair_design -verbose
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports {scan_enable test_mode}]
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -verbose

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
# Nets whose pins changed: new nets, and nets that lost or gained pins
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set nets $name $net
  }
}
puts "eco: [llength $changed] instances new, moved or resized; [dict size $nets] nets changed"

puts "eco: after the edits, func at SS"
report_worst_slack -max -digits 1
report_tns -max -digits 1
foreach path [sta::find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
  puts "eco: [format %.1f [expr {[$path slack] * 1e12}]] [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}
if {$trial} { exit 0 }

global_route -end_incremental
write_db $::env(ECO_OUT)

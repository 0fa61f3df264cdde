# ============================================================================
# eco_hold.tcl : scan shift hold ECO on the routed partition
# ============================================================================

# In shift the core_clk pin sees the top's trunk latency while rx_clk comes
# straight in, so the crossing FIFO's read paths (entry_word, rx_clk, to
# rd_data, core_clk) need hold delay. The tree-stage repair judged them with
# placement wires and lost up to 50 ps by the routed database (run
# port-route-2: -47.2 ps at FF, 107 endpoints). The same rd_data endpoints
# carry functional setup paths from read_select, so each delay cell is put
# where the functional setup slack at SS can pay for it, on the endpoint
# first and on the multiplexer's inputs where the endpoint cannot.
#
# Each ECO_STEP (cone, setup, insert) is a session of its own with one
# corner and one mode, since the two modes' SDCs cannot be loaded one after
# the other.

set step   $::env(ECO_STEP)
set source $::env(ECO_SOURCE)
set out    $::env(RESULTS_DIR)

# Targets, ps. Hold at FF in shift is taken to 8 ps, since hold inside the
# partition reads a few ps worse in flat timing than alone. Functional setup
# at SS keeps 10 ps. A cell's delay at SS is taken as 3.0 times its delay at
# FF, because in place, at their routed loads, HB4 and HB1 read 2.8 to 2.9
# times in sign-off (run port-eco-1, where the factor of 2.2 taken from the
# kit's tables at light load left 4 rd_data endpoints 25.9 ps short at SS).
set hold_target  8.0
# A later round on a database that an earlier round left a few ps short
# takes smaller figures from the environment: ECO_HOLD_TARGET for the slack
# to reach, ECO_FIX_BELOW for the endpoints to take up (by default those
# under the target), and ECO_FIX=swap to swap LVT cells on those hold paths
# for their RVT twins in place of inserting delay cells. The twins have the
# same layout, so the routing and every other net's slack stay as they are.
# (Routing only an inserted cell's nets again did not converge: it stalled
# at 51 M1 and M2 spacing violations, run port-eco-3.)
if {[info exists ::env(ECO_HOLD_TARGET)]} { set hold_target $::env(ECO_HOLD_TARGET) }
set fix_below $hold_target
if {[info exists ::env(ECO_FIX_BELOW)]} { set fix_below $::env(ECO_FIX_BELOW) }
set fix_mode insert
if {[info exists ::env(ECO_FIX)]} { set fix_mode $::env(ECO_FIX) }
if {$fix_mode ni {insert swap}} { puts "eco_hold: FAIL ECO_FIX is '$fix_mode', not insert or swap"; exit 1 }
set setup_keep   10.0
set slow_to_fast 3.0
# Delay cells, largest first, with their FF delay at a light load (ps)
set delay_cells {HB4xp67_ASAP7_75t_R 38.0 HB3xp67_ASAP7_75t_R 29.0 HB2xp67_ASAP7_75t_R 22.0 HB1xp67_ASAP7_75t_R 15.0}

proc fail {text} {
  puts "eco_hold: FAIL $text"
  exit 1
}

# ----------------------------------------------------------------------------
# One corner and one mode
# ----------------------------------------------------------------------------

proc load_timing {corner mode} {
  set libs [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
  foreach lib $libs { read_liberty $lib }
  read_db $::source
  # The wires before the constraints, as sign-off reads them, so that the
  # port budgets count from the register that sign-off picks
  # (at_mean_arrival, which the SDC calls when it is read)
  set spef [file rootname $::source].spef
  if {![file exists $spef]} { fail "no extracted parasitics $spef" }
  read_spef $spef
  set ::clock_tree_built 1
  set ::env(SIGNOFF_ROLE) $corner
  read_sdc constraints/sarod_port_$mode.sdc
  unset ::env(SIGNOFF_ROLE)
  if {$mode eq "shift"} {
    # OpenSTA passes no rising edge through an ICG whose SE is held at 1.
    # Sign-off times those flops, so the pins are left unknown here.
    set_logic_dc [get_pins -of [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
  }
  puts "eco_hold: $mode at $corner"
  report_worst_slack -min -digits 2
  report_worst_slack -max -digits 2
}

proc hold_ends {target} {
  set ends {}
  foreach path [sta::find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -slack_max $target] {
    lappend ends [get_property $path endpoint]
  }
  return $ends
}

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

proc is_register {inst} {
  string match SDF* [get_property $inst ref_name]
}

# ----------------------------------------------------------------------------
# cone: pins on failing hold paths, shift at FF
# ----------------------------------------------------------------------------

proc walk {pin fh} {
  set name [get_full_name $pin]
  if {[info exists ::seen($name)]} return
  set ::seen($name) 1
  puts $fh "$name\t[get_property $pin slack_min]"
  set drv [driver_of $pin]
  if {$drv eq "" || [get_property $drv is_port]} return
  set inst [get_cells -of_objects $drv]
  if {[is_register $inst]} return
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $input slack_min] < $::hold_target} { walk $input $fh }
  }
}

if {$step eq "cone"} {
  load_timing fast shift
  set ends [hold_ends 0.0]
  set fh [open $out/eco_cone.tsv w]
  foreach end $ends { walk $end $fh }
  close $fh
  puts "eco_hold: [llength $ends] failing endpoints, [array size seen] pins in their fan-in"
  exit 0
}

# ----------------------------------------------------------------------------
# setup: functional setup slack at SS on the same pins
# ----------------------------------------------------------------------------

if {$step eq "setup"} {
  load_timing slow func
  set in [open $out/eco_cone.tsv]
  set fh [open $out/eco_setup.tsv w]
  set n 0
  while {[gets $in line] >= 0} {
    set name [lindex [split $line \t] 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { fail "pin $name not found" }
    puts $fh "$name\t[get_property $pin slack_max]"
    incr n
  }
  close $in
  close $fh
  puts "eco_hold: functional setup slack at $n pins"
  exit 0
}

if {$step ne "insert"} { fail "unknown ECO_STEP '$step'" }

# ----------------------------------------------------------------------------
# insert: delay cells where the setup slack pays for them, shift at FF
# ----------------------------------------------------------------------------

load_timing fast shift
set block [ord::get_db_block]

array set setup0 {}
set fh [open $out/eco_setup.tsv]
while {[gets $fh line] >= 0} {
  lassign [split $line \t] name slack
  if {$slack eq "" || ![string is double $slack]} { fail "unparsed line '$line' in eco_setup.tsv" }
  set setup0($name) $slack
}
close $fh
if {[array size setup0] == 0} { fail "eco_setup.tsv is empty" }

# Functional setup at SS that a delay cell at a pin may spend is the pin's
# own slack (the worst path through it, which also passes the pins between it
# and the endpoint) less what cells on those pins already took, in FF ps
array set inserted {}
proc free_delay {name chain} {
  if {![info exists ::setup0($name)]} { return 0.0 }
  set used 0.0
  foreach p [concat [list $name] $chain] {
    if {[info exists ::inserted($p)]} { set used [expr {$used + $::inserted($p)}] }
  }
  return [expr {($::setup0($name) - $::setup_keep) / $::slow_to_fast - $used}]
}

# ----------------------------------------------------------------------------
# swap: LVT cells on the failing hold paths become their RVT twins
# ----------------------------------------------------------------------------
# Each LVT cell on an endpoint's worst hold path, from the endpoint back, is
# swapped. The hold slack that the swap gains at FF is its delay, charged to
# the functional setup at SS of the cell's input pin on that path and of the
# next pin after the cell, as in free_delay. A swap that the setup cannot pay
# for is undone.
if {$fix_mode eq "swap"} {
  set swapped 0
  foreach end [hold_ends $fix_below] {
    set end_name [get_full_name $end]
    set path [lindex [sta::find_timing_paths -path_delay min -to $end -group_path_count 1 -endpoint_path_count 1] 0]
    set chain {}
    foreach path_pin [lreverse [[$path path] pins]] {
      set name [get_full_name $path_pin]
      set pin [get_pins -quiet $name]
      # ports and output pins are passed by
      if {$pin eq "" || [get_property $pin direction] ne "input"} continue
      set inst [get_cells -of_objects $pin]
      set master_name [get_property $inst ref_name]
      if {[is_register $inst] || ![regexp {^(.*_ASAP7_75t_)L$} $master_name -> stem]} {
        set chain [concat [list $name] $chain]
        continue
      }
      set slower [[ord::get_db] findMaster ${stem}R]
      if {$slower eq "NULL"} { fail "no RVT twin ${stem}R of $master_name" }
      set db_inst [sta::sta_to_db_inst $inst]
      set before [get_property $end slack_min]
      set faster [$db_inst getMaster]
      $db_inst swapMaster $slower
      set gain [expr {[get_property $end slack_min] - $before}]
      # A swap slows every arc of the cell, so the pin after it on the path,
      # whose worst setup path passes the cell's output, pays as well
      set free [free_delay $name $chain]
      if {[llength $chain]} {
        set free [expr {min($free, [free_delay [lindex $chain 0] [lrange $chain 1 end]])}]
      }
      if {$gain > 0 && $gain <= $free} {
        set inserted($name) [expr {([info exists inserted($name)] ? $inserted($name) : 0.0) + $gain}]
        incr swapped
        puts "eco_hold: [$db_inst getName] $master_name to ${stem}R, +[format %.2f $gain] ps at $end_name"
      } else {
        $db_inst swapMaster $faster
      }
      set chain [concat [list $name] $chain]
      if {[get_property $end slack_min] >= $hold_target} break
    }
  }
  puts "eco_hold: $swapped cells swapped; shift hold at FF:"
  report_worst_slack -min -digits 2
  foreach end [hold_ends 0.0] {
    puts "eco_hold: still failing [get_full_name $end] [format %.2f [get_property $end slack_min]] ps"
  }
  if {$swapped == 0} { fail "no cell could be swapped" }
  write_db $out/6_1_fill.odb
  exit 0
}

# Routing guides of the loaded database
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
remove_fillers

set new_cells {}
set touched_nets {}
set count 0

proc insert_delay {pin cell} {
  set net [get_nets -of_objects $pin]
  set owner [sta::sta_to_db_inst [$pin instance]]
  if {$owner eq "NULL"} { fail "no instance for [get_full_name $pin]" }
  set iterm [$owner findITerm [get_property $pin lib_pin_name]]
  if {$iterm eq "NULL"} { fail "no pin [get_full_name $pin]" }
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
  set dbu [$::block getDbUnitsPerMicron]
  incr ::count
  set name eco_hold_$::count
  # insert_buffer appends a number to the names that it is given
  set made [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name eco_hold_net_$::count]
  if {$made eq ""} { fail "insert_buffer made no instance at [get_full_name $pin]" }
  set inst [sta::sta_to_db_inst $made]
  lappend ::new_cells [$inst getName]
  lappend ::touched_nets [get_full_name $net]
  foreach it [$inst getITerms] {
    set n [$it getNet]
    if {$n ne "NULL" && [$n getSigType] eq "SIGNAL"} { lappend ::touched_nets [$n getName] }
  }
}

# Give the pin 'need' ps more hold delay on every path through it. 'chain'
# holds the pins between it and the endpoint, whose setup it also spends.
proc fix {pin need chain} {
  if {$need <= 0} return
  set name [get_full_name $pin]
  set free [free_delay $name $chain]
  set drv [driver_of $pin]
  set pick ""
  foreach {cell delay} $::delay_cells {
    if {$delay <= $free && ($pick eq "" || $delay >= $need)} { set pick $cell; set got $delay }
  }
  if {$pick ne ""} {
    insert_delay $pin $pick
    set ::inserted($name) [expr {([info exists ::inserted($name)] ? $::inserted($name) : 0.0) + $got}]
    set need [expr {$need - $got}]
  }
  if {$need <= 0} return
  if {$drv eq "" || [get_property $drv is_port]} return
  set inst [get_cells -of_objects $drv]
  if {[is_register $inst]} return
  set chain [concat [list $name] $chain]
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    set slack [get_property $input slack_min]
    if {$slack < $::hold_target} { fix $input [expr {$::hold_target - $slack}] $chain }
  }
}

for {set round 1} {$round <= 6} {incr round} {
  set ends [hold_ends $fix_below]
  puts "eco_hold: round $round, [llength $ends] endpoints under $fix_below ps"
  report_worst_slack -min -digits 2
  if {[llength $ends] == 0} break
  set before $count
  foreach end $ends {
    set slack [get_property $end slack_min]
    if {$slack < $hold_target} { fix $end [expr {$hold_target - $slack}] {} }
  }
  if {$count == $before} {
    puts "eco_hold: round $round placed no cell; the rest lack setup slack"
    break
  }
}
puts "eco_hold: $count delay cells; shift hold at FF, new nets without wires:"
report_worst_slack -min -digits 2
foreach end [hold_ends 0.0] {
  puts "eco_hold: still failing [get_full_name $end] [format %.2f [get_property $end slack_min]] ps"
}
if {$count == 0} {
  puts "eco_hold: nothing to insert"
}

# ----------------------------------------------------------------------------
# Legalize the new cells only, then route the touched nets again
# ----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $new_cells} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A site of room on each side of a new cell. Abutted against a flop, a
# delay cell left the flop's SI pin without an access point (DRT-1231).
set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

source flow/common/eco_route.tcl
foreach name [lsort -unique $touched_nets] {
  if {[$block findNet $name] eq "NULL"} { fail "net $name not found" }
}
::eco_route::route $block [::eco_route::all_nets $block] $::env(REPORTS_DIR)/eco_hold_drc.rpt $::env(NUM_CORES)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $out/6_1_fill.odb

# ============================================================================
# eco_hold.tcl : hold delay cells on the routed top, routed incrementally
# ============================================================================
# The routed top misses hold at FF on scan inputs between registers of
# branches that the tree re-taps from the trunk, whose routed clock came
# later than the tree stage's model (run top-route-7), and on a few SRAM,
# partition and output port paths. Each miss is measured on the routed
# database with its extracted wires in six sessions (eco_hold_need.tcl,
# func and shift at SS, TT and FF), and this session puts a chain of BUFx2
# cells, the flow's own hold buffer, in front of each missing endpoint.
#
# The same stage takes up the pins over the slew limit at SS: partition
# inputs such as u_port1/send_data[116], 0.394 ns against 0.32 ns on
# top-route-7, at the end of 115 to 130 um nets across the SRAM row from a
# BUFx3 of the placement repair. The global-route repair judged them on
# placement wires with a 25% margin, and the routed wires were slower still.
# Each such pin's driver, where it is a buffer, takes the buffer of at
# least twice its drive in the same threshold voltage; any other driver
# gets a BUFx6f at its pin that takes over the net's loads.
#
# The earlier routed ECO (runs/top_eco.rst) let the resizer edit the routed
# database, and the incremental route found 1,826 nets open and crashed:
# the resizer had moved, resized and pin-swapped cells under routed wires.
# Here the edits are made on the database alone: new cells and nets, the
# endpoint pins moved onto them and the slew drivers' masters, and only
# those cells are legalized, with every other cell locked. Routing only the
# changed nets stopped in the router's first iteration with DRT-1231 (no
# access point) on two SE pins of u_log0.u_out.fifo flops (run
# top-eco-2), where the kept wires of untouched nets covered a pin's access
# points. The nets of such pins are now routed again too, and the router
# runs once more; if that does not end clean, the placed database is
# written, and eco_hold_route.tcl routes every net again in a new session.

set source   $::env(ECO_SOURCE)
set out      $::env(ECO_OUT)
set need_dir $::env(ECO_NEED_DIR)
set results  $::env(RESULTS_DIR)
set reports  $::env(REPORTS_DIR)
set delay_cell BUFx2_ASAP7_75t_R
# Hold slack aimed at after the edit at each corner, ps. With everything
# routed again (the fallback below), on run top-eco-3 the endpoints that took no cell
# moved by -0.3 ps on average at FF, and by up to -6.5 ps where another
# load of their net took a chain (u_log2 bank 3's wd_in[87], whose twin pin
# in bank 2 took a cell, from 6.3 to -0.3 ps).
set hold_aim {fast 6.0 typical 5.0 slow 4.0}
if {[info exists ::env(ECO_HOLD_AIM)]} { set hold_aim $::env(ECO_HOLD_AIM) }
# Added to the aim of an endpoint whose hold path starts or ends at a
# partition pin. Flat timing (both netlists and every copy's SPEF) read
# those paths 8.5 to 12.1 ps worse at FF than the views did on run
# top-route-8: u_port3/deliver_data[80] into u_log3.u_ctrl.buffer_data
# -2.5 ps flat and +6.0 ps on the views, tx1_ready into u_port1 in shift
# -5.3 and +6.8 ps, tx0_ready -4.0 and +8.1 ps. A view holds one
# clock-to-output delay, the slowest path's, and its checks at an ideal
# input edge (runs/flat_views.rst, section 3).
set boundary_margin 14.0
# Run top-route-10's first hold stage put 1,474 cells with these aims, and
# its route did not end clean (runs/top_route.rst section 15). Both can be
# set for a run, for example ECO_HOLD_AIM="fast 4.0 typical 3.0 slow 3.0"
# ECO_HOLD_BOUNDARY_MARGIN=0.
if {[info exists ::env(ECO_HOLD_BOUNDARY_MARGIN)]} { set boundary_margin $::env(ECO_HOLD_BOUNDARY_MARGIN) }
# Setup slack that an edit leaves at least at SS, ps
set setup_keep 30.0
# Longest chain per endpoint
set max_cells 4
# A chain in front of a pin takes that pin off its net, and the net's other
# loads move: on run top-eco-3 by up to 6.5 ps at FF. A pin whose net has
# another load with less hold slack than the FF aim and this margin is
# passed by for the pin before it on the path, which delays both.
set fork_margin 8.0
# Drivers of pins over this share of their slew limit at SS take a stronger
# cell: the reroute of run top-eco-3 took three pins that had been under
# the limit to 1.010, 1.019 and 1.054 of it
set slew_aim 0.92
if {[info exists ::env(ECO_HOLD_SLEW_AIM)]} { set slew_aim $::env(ECO_HOLD_SLEW_AIM) }
# A buffer over a slew limit is replaced by the one named here, of at least
# twice its drive
set upsize {BUFx2 BUFx4f BUFx3 BUFx6f BUFx4 BUFx8 BUFx4f BUFx8 BUFx5 BUFx10 BUFx6f BUFx12f BUFx8 BUFx16f
            BUFx10 BUFx24 BUFx12 BUFx24 BUFx12f BUFx24}
# With ECO_HOLD_SPLIT_LOADS set (the touch stage), a buffer that drives at
# least that many loads is not made stronger: a second buffer of its own
# master after it takes the half of its loads that lie furthest from it. A
# stronger cell loads the net in front of it: on run top-route-14 BUFx24
# for the BUFx12f place11069, which drives 81 loads (slew 1.05 of the
# limit), took 9.1 ps of setup at its input and the touch stage was
# dropped for it. The hold stage keeps the stronger cell (0: no split).
set split_loads 0
if {[info exists ::env(ECO_HOLD_SPLIT_LOADS)]} { set split_loads $::env(ECO_HOLD_SPLIT_LOADS) }

proc fail {text} {
  puts "eco_hold: FAIL $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Needs
# ----------------------------------------------------------------------------

set hold {}
set boundary {}
set slew {}
set forks {}
set paths {}
set setup {}
set delay {}
foreach mode {func shift} {
  foreach corner {slow typical fast} {
    set file $need_dir/need_${mode}_$corner.tsv
    if {![file exists $file]} { fail "no need list $file" }
    set fh [open $file]
    set seen_delay 0
    while {[gets $fh line] >= 0} {
      set fields [split $line \t]
      if {[llength $fields] < 3} { fail "cannot read line '$line' of $file" }
      lassign $fields kind name value
      if {$kind eq "path"} {
        # The FF path first, the TT path where FF has none
        if {$corner eq "fast" || ![dict exists $paths $name]} { dict set paths $name $value }
        continue
      }
      if {![string is double -strict $value]} { fail "no figure in line '$line' of $file" }
      switch -- $kind {
        hold  { dict set hold $name "$mode $corner" $value }
        setup {
          if {![dict exists $setup $name] || $value < [dict get $setup $name]} { dict set setup $name $value }
        }
        delay { dict set delay "$mode $corner" $value; set seen_delay 1 }
        slew  { if {$corner eq "slow"} { dict set slew $name $value } }
        fork  {
          if {![dict exists $forks $name] || $value < [dict get $forks $name]} { dict set forks $name $value }
        }
        boundary { dict set boundary $name 1 }
        wns   {}
        default { fail "unknown line '$line' of $file" }
      }
    }
    close $fh
    if {!$seen_delay} { fail "no delay figure in $file" }
  }
}
set slow_delay [expr {max([dict get $delay "func slow"], [dict get $delay "shift slow"])}]

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

read_db $source
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(SAROD_ROOT)/flow/top/final_prepare.tcl
set master [$db findMaster $delay_cell]
if {$master eq "NULL"} { fail "no master $delay_cell" }
if {![grt::have_routes]} { fail "$source holds no global routes" }
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The input pin that a chain drives: a register or macro data pin, or a
# pin earlier on the hold path (never a port)
proc endpoint_iterm {block name {direction input}} {
  set slash [string last / $name]
  if {$slash < 0} { fail "$name is a port, not a pin" }
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  # The database keeps the netlist's escaped brackets in instance names
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
  if {$inst eq "NULL"} { fail "no instance for endpoint $name" }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { fail "no pin for endpoint $name" }
  if {$direction eq "input" && ![$iterm isInputSignal]} { fail "$name is no input pin" }
  return $iterm
}

# A macro pin that shares its net with other loads, such as an SRAM write
# data pin and its twin across the pin channel. A chain in front of it runs
# a second wire beside the net's own down the channel, where the long M5
# shorts of run top-route-10 lay, so the pin before it on the path takes
# the chain and delays every load of the net.
proc shared_macro_pin {block name} {
  if {[string first / $name] < 0} { return 0 }
  set iterm [endpoint_iterm $block $name any]
  if {![[[$iterm getInst] getMaster] isBlock]} { return 0 }
  set loads 0
  foreach it [[$iterm getNet] getITerms] {
    if {[$it isInputSignal]} { incr loads }
  }
  return [expr {$loads > 1}]
}

# Cells per endpoint: enough for the aim at every corner. They go in front
# of the pin nearest the endpoint on its worst hold path whose setup slack
# at SS takes them, the endpoint itself first; a pin shared with a setup
# path that cannot take them is passed by.
set plan {}
set short {}
dict for {name sessions} $hold {
  set needed 0
  dict for {session slack} $sessions {
    lassign $session mode corner
    set aim [dict get $hold_aim $corner]
    if {[dict exists $boundary $name]} { set aim [expr {$aim + $boundary_margin}] }
    if {$slack >= $aim} continue
    set cells [expr {int(ceil(($aim - $slack) / [dict get $delay $session]))}]
    set needed [expr {max($needed, $cells)}]
  }
  if {!$needed} continue
  if {![dict exists $paths $name]} {
    lappend short "$name needs $needed cells, 0 placed (no FF or TT path to place them on)"
    continue
  }
  set best_pin ""
  set best 0
  set fork_limit [expr {[dict get $hold_aim fast] + $fork_margin}]
  foreach pass {fork any} {
    foreach pin [lreverse [dict get $paths $name]] {
      if {![dict exists $setup $pin]} { fail "no setup slack at $pin" }
      if {[shared_macro_pin $block $pin]} continue
      if {$pass eq "fork" && [dict exists $forks $pin] && [dict get $forks $pin] < $fork_limit} continue
      set allowed [expr {int(floor(([dict get $setup $pin] - $setup_keep) / $slow_delay))}]
      set cells [expr {min($needed, $allowed, $max_cells)}]
      if {$cells > $best} {
        set best $cells
        set best_pin $pin
      }
      if {$cells == $needed} break
    }
    if {$best == $needed} break
  }
  if {$best < $needed} {
    lappend short [format "%s needs %d cells, %d placed" $name $needed $best]
  }
  if {$best > 0} {
    set planned [expr {[dict exists $plan $best_pin] ? [dict get $plan $best_pin] : 0}]
    dict set plan $best_pin [expr {max($planned, $best)}]
    if {$best_pin ne $name} { puts "eco_hold: $name delayed at $best_pin" }
  }
}
puts "eco_hold: [dict size $hold] endpoints listed, cells in front of [dict size $plan] pins, [llength $short] endpoints short of their aim"
foreach line $short { puts "eco_hold: short $line" }

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set slew_over [llength [lsearch -all -inline -not [lmap ratio [dict values $slew] {expr {$ratio >= $slew_aim}}] 0]]
if {![dict size $plan] && !$slew_over} {
  puts "eco_hold: no endpoint to delay and no pin over the slew aim, the database is written as it was"
  write_db $out
  file copy -force $::env(ECO_SOURCE_SPEF) $::env(ECO_OUT_SPEF)
  exit 0
}

global_route -start_incremental
remove_fillers

set ::made {}
# A new cell PREFIX_N at x y, with its output net PREFIX_net_N, numbered
# past the cells of an earlier run of the stage
proc new_cell {block master prefix x y} {
  while 1 {
    dict incr ::made $prefix
    set cell_name ${prefix}_[dict get $::made $prefix]
    set net_name ${prefix}_net_[dict get $::made $prefix]
    if {[$block findInst $cell_name] eq "NULL" && [$block findNet $net_name] eq "NULL"} break
  }
  set inst [odb::dbInst_create $block $master $cell_name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType SIGNAL
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_insts $inst
  return [list $inst $net]
}

set new_insts {}
set chains {}
dict for {name cells} $plan {
  set iterm [endpoint_iterm $block $name]
  set net [$iterm getNet]
  if {$net eq "NULL"} { fail "endpoint $name is not connected" }
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
  set chain [dict create iterm $iterm net $net x $x y $y insts {} nets {}]
  for {set i 0} {$i < $cells} {incr i} {
    lassign [new_cell $block $master eco_hold $x $y] inst mid
    $iterm disconnect
    [$inst findITerm A] connect $net
    $iterm connect $mid
    set net $mid
    dict lappend chain insts $inst
    dict lappend chain nets $mid
  }
  dict set chains $name $chain
}
puts "eco_hold: [llength $new_insts] $delay_cell cells on [dict size $plan] endpoints"

# Drivers of the pins over the slew aim at SS
set resized {}
set slew_buffer [$db findMaster BUFx6f_ASAP7_75t_R]
if {$slew_buffer eq "NULL"} { fail "no master BUFx6f_ASAP7_75t_R" }
dict for {name ratio} $slew {
  if {$ratio < $slew_aim} continue
  if {[string first / $name] < 0} {
    puts "eco_hold: slew $name ([format %.2f $ratio] of the limit) not taken up: a port"
    continue
  }
  set iterm [endpoint_iterm $block $name any]
  set drivers {}
  foreach it [[$iterm getNet] getITerms] {
    if {[$it isOutputSignal]} { lappend drivers $it }
  }
  if {[llength $drivers] != 1} {
    puts "eco_hold: slew $name ([format %.2f $ratio] of the limit) not taken up: its net has no driving cell"
    continue
  }
  set inst [[lindex $drivers 0] getInst]
  if {[dict exists $resized [$inst getName]] || [dict exists $resized net:[[$iterm getNet] getName]]} continue
  set old [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_([RL])$} $old -> base vt] || ![dict exists $upsize $base]} {
    # Any other driver, such as a partition's output, gets a buffer at its
    # pin that takes over all of the net's loads
    # (named eco_slew, so that the hold buffer count leaves it out)
    set driver [lindex $drivers 0]
    set net [$driver getNet]
    set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
    lassign [$driver getAvgXY] ok x y
    lassign [new_cell $block $slew_buffer eco_slew $x $y] buffer mid
    foreach it $loads {
      $it disconnect
      $it connect $mid
    }
    [$buffer findITerm A] connect $net
    dict set resized net:[$net getName] 1
    dict set resized [$buffer getName] 1
    puts "eco_hold: slew $name ([format %.2f $ratio] of the limit): [$slew_buffer getName] [$buffer getName] after driver [$inst getName] ($old)"
    continue
  }
  set driver [lindex $drivers 0]
  set net [$driver getNet]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if {$split_loads > 0 && [llength $loads] >= $split_loads} {
    # (named eco_slew, so that the hold buffer count leaves it out)
    lassign [$driver getAvgXY] ok dx dy
    set far {}
    foreach it $loads {
      lassign [$it getAvgXY] ok x y
      lappend far [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $it]
    }
    set far [lrange [lsort -real -decreasing -index 0 $far] 0 [expr {[llength $far] / 2 - 1}]]
    set sx 0; set sy 0
    foreach entry $far { incr sx [lindex $entry 1]; incr sy [lindex $entry 2] }
    set count [llength $far]
    lassign [new_cell $block [$inst getMaster] eco_slew [expr {$sx / $count}] [expr {$sy / $count}]] buffer mid
    foreach entry $far {
      set it [lindex $entry 3]
      $it disconnect
      $it connect $mid
    }
    [$buffer findITerm A] connect $net
    # the moved loads' pins over the aim are taken up by the split itself
    dict set resized net:[$net getName] 1
    dict set resized net:[$mid getName] 1
    dict set resized [$buffer getName] 1
    puts "eco_hold: slew $name ([format %.2f $ratio] of the limit): $old [$buffer getName] after driver [$inst getName] takes $count of its [llength $loads] loads"
    continue
  }
  set new [$db findMaster [dict get $upsize $base]_ASAP7_75t_$vt]
  if {$new eq "NULL"} { fail "no master [dict get $upsize $base]_ASAP7_75t_$vt" }
  if {![$inst swapMaster $new]} { fail "[$inst getName] cannot take [$new getName]" }
  dict set resized [$inst getName] 1
  lappend new_insts $inst
  puts "eco_hold: slew $name ([format %.2f $ratio] of the limit): driver [$inst getName] $old to [$new getName]"
}
set taken [llength [lsearch -all -inline -not -glob [dict keys $resized] net:*]]
puts "eco_hold: $taken drivers resized or buffered for the pins over [expr {round($slew_aim * 100)}]% of the slew limit"

# Power pins of the new cells by the database's global connection rules
global_connect
foreach inst $new_insts {
  foreach it [$inst getITerms] {
    if {[$it getSigType] in {POWER GROUND} && [$it getNet] eq "NULL"} {
      fail "[$inst getName]/[[$it getMTerm] getName] has no supply net"
    }
  }
}

# Only the new and resized cells are legalized, every other placed cell is
# locked
set locked {}
set is_new {}
foreach inst $new_insts { dict set is_new [$inst getName] 1 }
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $new_insts]} {
  set_placement_padding -instances [get_cells [lmap inst $new_insts {$inst getName}]] -left 1 -right 1
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Chains moved far by legalization
# A chain that the legalizer moved more than max_move from its start is
# taken out again and its endpoint keeps its hold miss, because such a
# chain's nets double back over the path that the pin's net took before.
set max_move 10.0
set new_names [lmap inst $new_insts {$inst getName}]
set dbu [$block getDbUnitsPerMicron]
set rejected {}
set gone {}
dict for {name chain} $chains {
  set moved 0.0
  foreach inst [dict get $chain insts] {
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - [dict get $chain x]) + abs($y - [dict get $chain y])) / double($dbu)}]
    set moved [expr {max($moved, $distance)}]
  }
  if {$moved <= $max_move} continue
  set iterm [dict get $chain iterm]
  $iterm disconnect
  $iterm connect [dict get $chain net]
  foreach inst [dict get $chain insts] {
    dict set gone [$inst getName] 1
    odb::dbInst_destroy $inst
  }
  foreach net [dict get $chain nets] { odb::dbNet_destroy $net }
  lappend rejected $name
  puts [format "eco_hold: rejected %s, its chain moved %.1f um" $name $moved]
}
set new_insts [lmap inst $new_insts name $new_names {expr {[dict exists $gone $name] ? [continue] : $inst}}]
puts "eco_hold: [llength $rejected] chains rejected, [llength $new_insts] new and resized cells kept"
check_placement -verbose

# ECO_TRIAL=1 stops here, with the plan and the legalization in the log
if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)} {
  puts "eco_hold: trial run, nothing routed or written"
  exit 0
}

# ----------------------------------------------------------------------------
# Route the changed nets, or the whole top again from its global routes
# ----------------------------------------------------------------------------
# A full reroute moves paths that the stage did not edit: on run top-eco-4
# a 182 um net went from under 92% of the slew limit to 120%, and setup on
# fabric_in0_valid lost 5 ps. So only the nets on the pins of new and
# resized cells are routed again, and the nets of pins that the kept wires
# cut off from their access points (DRT-1231, run top-eco-2) after them;
# the full reroute stays as the fallback (flow/common/eco_route.tcl).

source $::env(SAROD_ROOT)/flow/common/eco_route.tcl
set drc_report $reports/5_5_route_hold_drc.rpt
file delete $drc_report
set changed [dict create]
foreach inst $new_insts {
  foreach it [$inst getITerms] {
    set net [$it getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set changed [$net getName] $net }
  }
}
set routed [::eco_route::route_changed $block $changed $drc_report $::env(NUM_CORES) 0]
puts "eco_hold: routed again: $routed"

# A stalled route of the changed nets goes on in a session of its own
# (eco_hold_route.tcl), which routes every net again
if {$routed eq "stalled"} {
  write_db [file rootname $out]_placed.odb
  puts "eco_hold: route of the changed nets stalled, [file tail [file rootname $out]_placed.odb] written for a new route"
  exit 0
}

source $::env(SAROD_ROOT)/flow/top/eco_hold_finish.tcl

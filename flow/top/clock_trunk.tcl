# ============================================================================
# clock_trunk.tcl : core_clk trunk to the partitions, root balance
# ============================================================================
# The partitions' core_clk pins lie on the south edge, up to 430 um from the
# northeast entry, and each partition adds about 150 ps of its own tree at SS.
# Tapped from the register tree, u_port0 and u_port3 came 90 to 130 ps late
# (run top-route-3), so the partitions get a separate trunk with the same
# wire and the same number of stages to every pin.

set ::trunk_master  BUFx12f_ASAP7_75t_L
set ::pad_master    BUFx12_ASAP7_75t_L
set ::trunk_rounds  4
# The taps built after the balance load the trunk's nets and bring late
# branches to the register mean, which left the partitions 16 ps (run
# top-route-6) and 18 ps (tree trial calib1) later than balanced here. The
# balance aims that much early.
set ::trunk_tap_drift 17.0
set ::spur_stages   4

proc um {value} {
  expr {round($value * $::dbu)}
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
set entry [$::block findBTerm core_clk]
set entry_box [$entry getBBox]
set entry_x [expr {([$entry_box xMin] + [$entry_box xMax]) / 2.0 / $::dbu}]
set entry_y [expr {([$entry_box yMin] + [$entry_box yMax]) / 2.0 / $::dbu}]

set port_pins {}
set port_top 0
set sram_bottom Inf
set sram_top 0
foreach inst [$::block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "sarod_port"} {
    lassign [iterm_xy [$inst findITerm core_clk]] x y
    dict set port_pins [$inst getName] [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    set port_top [expr {max($port_top, [$box yMax] / double($::dbu))}]
  } elseif {$master eq "fakeram_256x128"} {
    set sram_bottom [expr {min($sram_bottom, [$box yMin] / double($::dbu))}]
    set sram_top [expr {max($sram_top, [$box yMax] / double($::dbu))}]
  }
}
if {[dict size $port_pins] != 4} {
  error "trunk: expected four partitions, found [dict keys $port_pins]"
}

# Channel rows: above the partitions, and just above the SRAM row
set channel_y [expr {$port_top + 1.5}]
set north_y   [expr {$sram_top + 2.0}]
set xs [lsort -real [lmap {name xy} $port_pins {lindex $xy 0}]]
set left_mid  [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
set right_mid [expr {([lindex $xs 2] + [lindex $xs 3]) / 2}]
set centre    [expr {($left_mid + $right_mid) / 2}]
set east_x    [expr {$entry_x - 1.5}]

# ----------------------------------------------------------------------------
# Trunk nodes (name, parent, x, y in um)
# ----------------------------------------------------------------------------
# The trunk runs down the east side, west along the channel above the
# partitions, and in an H to the four pins. Straight segments stay under
# 90 um, and the one over the SRAM row, where no buffer can stand, is about
# 90 um long.
set nodes [list \
  root   {}     $east_x                            [expr {$entry_y - 2.0}] \
  north  root   $east_x                            $north_y \
  south  north  $east_x                            $channel_y \
  east   south  [expr {($east_x + $centre) / 2}]   $channel_y \
  centre east   $centre                            $channel_y \
  west   centre [expr {($centre + $left_mid) / 2}] $channel_y \
  left   west   $left_mid                          $channel_y \
  middle centre [expr {($centre + $right_mid) / 2}] $channel_y \
  right  middle $right_mid                         $channel_y]
foreach {name xy} $port_pins {
  lassign $xy x y
  lappend nodes $name [expr {$x < $centre ? "left" : "right"}] $x $channel_y
}

# A spur west from the north node along the SRAM row's top edge gives the
# log control's branches north of the row an early net within reach. Without
# it the branch at the northwest corner (clkbuf_6_6_0, x = 29.7 um) had no
# net near enough and came 71 ps late (tree trial trunk4). Nodes that no tap
# takes are removed again (clock_taps.tcl).
set west_x [expr {[lindex $xs 0] - 10.0}]
set ::spur_nodes {}
set parent north
for {set index 1} {$index <= $::spur_stages} {incr index} {
  set x [expr {$east_x - ($east_x - $west_x) * $index / double($::spur_stages)}]
  lappend nodes spur$index $parent $x $north_y
  lappend ::spur_nodes spur$index
  set parent spur$index
}

proc trunk_net {node} {
  $::block findNet clktrunk_${node}_net
}

set master [[ord::get_db] findMaster $::trunk_master]
foreach {node parent x y} $nodes {
  set inst [odb::dbInst_create $::block $master clktrunk_$node]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  set input [expr {$parent eq "" ? [$::block findNet core_clk] : [trunk_net $parent]}]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block clktrunk_${node}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
}
foreach {name xy} $port_pins {
  [[$::block findInst $name] findITerm core_clk] connect [trunk_net $name]
}
clock_model_estimate

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# The error of a partition is its registers' mean arrival less the mean of
# the top's core_clk registers. A late trunk delays the register tree's
# root by whole buffers, and an early pin gets pad buffers ahead of it.
proc partition_errors {registers} {
  set target [mean_arrival $registers]
  set errors {}
  foreach name {u_port0 u_port1 u_port2 u_port3} {
    dict set errors $name [expr {[pin_arrival $name/core_clk] + $::port_insertion - $target}]
  }
  return [list $target $errors]
}

proc insert_ahead {iterm master name count x y} {
  set input [$iterm getNet]
  $iterm disconnect
  set master [[ord::get_db] findMaster $master]
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $::block $master ${name}_$index]
    $inst setLocation [um [expr {$x + 1.0 * $index}]] [um $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set input [odb::dbNet_create $::block ${name}_${index}_net]
    $input setSigType CLOCK
    [$inst findITerm Y] connect $input
  }
  $iterm connect $input
}

# A buffer ahead of the root or a pin adds about one stage. Whole stages
# leave the partitions early rather than late: the root takes a buffer from
# 0.2 of a stage of lateness up, and a pin takes one only from 0.8 of a stage
# early, so each partition ends between 0.8 of a stage early and 0.2 late.
# The drive of each pin's last buffer then takes up the early rest, up to
# about 18 ps, once the taps are built (clock_taps.tcl). With the nearest
# whole stage instead, on the 58% outline one pin took a buffer at 11.1 ps
# early, ended 13.1 ps late, and the partition pins spread over 25.6 ps at
# SS (tree trial u58).
set stage 22.0
set ::trunk_root_round 0.2
set ::trunk_pad_round  0.8
set root_delay 0
set root [$::block findInst clkbuf_0_core_clk]
if {$root eq "NULL"} {
  error "trunk: no register tree root clkbuf_0_core_clk"
}
lassign [iterm_xy [$root findITerm A]] root_x root_y
for {set round 0} {$round < $::trunk_rounds} {incr round} {
  lassign [partition_errors $core_registers] target errors
  set errors [dict map {name error} $errors {expr {$error + $::trunk_tap_drift}}]
  set errs [dict values $errors]
  set late [expr {[tcl::mathop::+ {*}$errs] / 4.0}]
  puts [format "trunk: round %d, register mean %.1f ps, partition errors with the drift %s" $round $target \
    [join [lmap e $errs {format %.1f $e}] " "]]
  set count [expr {int(ceil($late / $stage - $::trunk_root_round))}]
  if {$count > 0} {
    insert_ahead [$root findITerm A] $::pad_master clkroot_$round $count \
      [expr {$root_x / double($::dbu) + 2.0}] [expr {$root_y / double($::dbu)}]
    incr root_delay $count
    clock_model_estimate
    continue
  }
  set padded 0
  dict for {name error} $errors {
    set count [expr {int(floor(-$error / $stage + 1.0 - $::trunk_pad_round))}]
    if {$count > 0} {
      lassign [dict get $port_pins $name] x y
      insert_ahead [[$::block findInst $name] findITerm core_clk] $::pad_master \
        clkpad_${name}_$round $count [expr {$x + 2.0}] $channel_y
      incr padded
    }
  }
  if {!$padded} break
  clock_model_estimate
}
foreach {node parent x y} $nodes {
  puts [format "trunk: %-8s at %6.1f %6.1f um, output %.1f ps" $node $x $y [pin_arrival clktrunk_$node/Y]]
}
lassign [partition_errors $core_registers] target errors
puts [format "trunk: %d root delay buffers, register mean %.1f ps" $root_delay $target]
dict for {name error} $errors {
  puts [format "trunk: %-8s pin %.1f ps, registers %+.1f ps from the mean" $name \
    [pin_arrival $name/core_clk] $error]
}

# ============================================================================
# clock_taps.tcl : released clock pins tapped from the register tree
# ============================================================================

set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]

# Tap settings in ps and um, the wire delay in ps/um2
set ::tap_sram_lead  57.5
set ::tap_tolerance  5.0
set ::tap_reach      160.0
set ::tap_wire_delay 0.004
set ::tap_rounds     12
set ::tap_chain_max  7
# An SRAM's lead over its launching registers at FF, below which its tap
# counts as missed (the lead that the tree fitted at SS alone left u_log2's
# first bank 23 ps behind its launching register at FF, run top-route-6)
set ::tap_sram_fast_lead 30.0

# Clock arrivals with the measured errors of the wire model
source [file join [file dirname [info script]] clock_model.tcl]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Mean of the early and late arrival of a rising clock, as the port budgets
# take it, at the slow corner unless named, with the stage errors of the
# wire model added (clock_model.tcl)
proc pin_arrival {pin {corner slow}} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  dict for {clock corners} $times {
    if {[dict exists $corners $corner]} {
      return [expr {[dict get $corners $corner] * 1e12 + [clock_pin_error $pin $corner]}]
    }
  }
  error "cts: no clock arrival at $pin"
}

# Registers behind a released branch have no arrival until it is tapped
proc mean_arrival {pins {corner slow}} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    if {[catch {pin_arrival $pin $corner} arrival]} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} {
    error "cts: no clock arrival at [lindex $pins 0] and [expr {[llength $pins] - 1}] more"
  }
  expr {$sum / $count}
}

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Registers by clock
# ----------------------------------------------------------------------------
# cfg_clk has no clock arrival while its gate is released, so its registers
# are found by walking the tree behind the gate
proc tree_sinks {iterm} {
  set found {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend found [$inst getName]/[[$load getMTerm] getName]
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set gate [lsearch -inline -glob [lmap inst [$::block getInsts] {$inst getName}] u_clkdiv*u_icg]
set ::cfg_registers {}
foreach name [tree_sinks [[$::block findInst $gate] findITerm GCLK]] {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    lappend ::cfg_registers [get_full_name $pin]
  }
}
set core_registers {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  if {$name in $::cfg_registers} continue
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {"core_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend core_registers $name
  }
}
puts "cts: [llength $core_registers] core_clk and [llength $::cfg_registers] cfg_clk register clock pins"

# Register clock pins of a set of start or end points
proc register_clock_pins {points} {
  set found {}
  foreach point $points {
    # Ports and macros launch nothing on the tree
    if {[catch {get_property [get_cells -of_objects $point] ref_name} master]
        || $master in {fakeram_256x128 sarod_port}} continue
    set cell [get_cells -of_objects $point]
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      dict set found [get_full_name $pin] 1
    }
  }
  dict keys $found
}

# ----------------------------------------------------------------------------
# Sinks and their targets
# ----------------------------------------------------------------------------
# Pins that cts_prepare.tcl took off core_clk (SRAMs, cfg_clk gate)
set sinks {}

# Partition registers aim at the top registers' mean, so the pin leads by
# the partition's own mean insertion, taken from its Liberty view
set port_lib [lsearch -inline -glob $::env(SLOW_LIB_FILES) *sarod_port*]
set handle [open $port_lib]
set text [read $handle]
close $handle
if {![regexp {pin\("core_clk"\).*?min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> port_min port_max]} {
  error "cts: no core_clk insertion delay in $port_lib"
}
set ::port_insertion [expr {($port_min + $port_max) / 2}]
puts [format "cts: partition core_clk insertion %.1f to %.1f ps, mean %.1f" $port_min $port_max $::port_insertion]

foreach inst [$::block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master eq "fakeram_256x128"} {
    # Launching registers of the SRAM's write port
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && is_clock == 0"]
    set launch [register_clock_pins [get_fanin -to $inputs -startpoints_only -flat]]
    dict set sinks $name [dict create kind sram iterm [$inst findITerm clk] \
      buffer BUFx12_ASAP7_75t_L peers $launch lead $::tap_sram_lead]
  } elseif {[string match ICGx* $master] && [string match u_clkdiv* $name]} {
    # cfg_clk registers arrive with the core_clk registers that they
    # exchange data with
    set cfg_cells [get_cells -of_objects [get_pins $::cfg_registers]]
    set outputs [get_pins -of_objects $cfg_cells -filter "direction == output"]
    set inputs  [get_pins -of_objects $cfg_cells -filter "direction == input && is_clock == 0"]
    set peers {}
    foreach pin [concat [register_clock_pins [get_fanout -from $outputs -endpoints_only -flat]] \
                        [register_clock_pins [get_fanin -to $inputs -startpoints_only -flat]]] {
      if {$pin in $core_registers} {
        dict set peers $pin 1
      }
    }
    if {![dict size $peers]} {
      error "cts: no core_clk register exchanges data with cfg_clk"
    }
    dict set sinks $name [dict create kind gate iterm [$inst findITerm CLK] \
      buffer BUFx12_ASAP7_75t_L peers [dict keys $peers] lead 0.0]
  }
}

foreach {name sink} $sinks {
  if {[[dict get $sink iterm] getNet] ne "NULL"} {
    dict unset sinks $name
  }
}
if {[dict size $sinks] != 17} {
  error "cts: expected 17 released SRAM and gate clock pins, found [dict size $sinks]"
}

# Partitions hang on a trunk of their own (clock_trunk.tcl)
source [file join [file dirname [info script]] clock_trunk.tcl]

# ----------------------------------------------------------------------------
# Late branches
# ----------------------------------------------------------------------------
# The tree reaches the log control's registers in the channel above the
# partitions over the SRAM row, and those leaves came 40 to 55 ps after the
# register mean. A branch, wire buffer or leaf whose every register is that
# late is taken off its parent and tapped again like an SRAM, aiming at the
# mean.
set ::branch_late 25.0
set target [mean_arrival $core_registers]
set branches 0
set early {}
set early_flops {}
# The tree's sinks are matched by their timing names. The database escapes
# bus brackets, and a match by database name counted only the registers
# without brackets (one or two a branch).
set core_register_set {}
foreach pin $core_registers { dict set core_register_set $pin 1 }
# Wire buffers are judged first, as branches of their own. The stock tree
# step's repair_clock_nets puts one at the far end of a branch net that
# crosses the SRAM row, and two such buffers of the northwest branches
# brought the log control's middle-channel leaves 90 ps after the register
# mean (567.2 ps at SS, tree trials trunk5 and trunk6). Leaves are judged
# last. A middle-channel wire buffer drove leaves up to 80 um apart, of
# which only the far ones came late (572.5 ps at SS, run top-route-5), and
# a northern branch drove a leaf there across the row unbuffered (541.1 ps).
set branch_insts {}
foreach pattern {{^wire[0-9]+$} {^clkbuf_6_[0-9]+_[0-9]+_core_clk$} {^clkbuf_leaf_[0-9]+_core_clk$}} {
  foreach inst [$::block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} continue
    if {![string match clkbuf_leaf_* [$inst getName]] && ![string match clknet_* [$input getName]]} continue
    lappend branch_insts $inst
  }
}
foreach inst $branch_insts {
  set name [$inst getName]
  set flops {}
  foreach pin [tree_sinks [$inst findITerm Y]] {
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} continue
    set pin [get_full_name $sta_pin]
    if {[dict exists $core_register_set $pin]} { lappend flops $pin }
  }
  if {![llength $flops]} continue
  # Registers behind a branch taken off above have no arrival
  if {[catch {lmap pin $flops {pin_arrival $pin}} arrivals]} continue
  # Registers behind an early branch wait for its delay
  if {[dict exists $early_flops [lindex $flops 0]]} continue
  set earliest [tcl::mathfunc::min {*}$arrivals]
  if {[tcl::mathfunc::max {*}$arrivals] < $target - $::branch_late} {
    lappend early [list $inst [expr {$target - [mean_arrival $flops]}]]
    foreach pin $flops { dict set early_flops $pin 1 }
    continue
  }
  if {$earliest < $target + $::branch_late} continue
  set input [$inst findITerm A]
  set behind [expr {[mean_arrival $flops] - [pin_arrival $name/A]}]
  set origin [list [$input getNet] [expr {[mean_arrival $flops] - $target}]]
  $input disconnect
  dict set sinks $name [dict create kind branch iterm $input buffer BUFx12_ASAP7_75t_L \
    peers $core_registers lead 0.0 flops $flops behind $behind origin $origin]
  incr branches
}
puts [format "cts: %d late branches, register mean %.1f ps" $branches $target]

# A branch whose registers all come more than branch_late before the mean is
# delayed by whole buffers ahead of it, as the register tree's root is (top
# flops from 406.0 ps against a mean of 443.1 ps at SS, run top-route-4)
set padded 0
foreach entry $early {
  lassign $entry inst behind
  set count [expr {round($behind / $stage)}]
  if {$count < 1} continue
  lassign [iterm_xy [$inst findITerm A]] x y
  insert_ahead [$inst findITerm A] $::pad_master clkearly_[$inst getName] $count \
    [expr {$x / double($::dbu) + 1.0}] [expr {$y / double($::dbu)}]
  puts [format "cts: early branch %s, %.1f ps before the mean, %d buffers" [$inst getName] $behind $count]
  incr padded
}
if {$padded} {
  clock_model_estimate
}
puts "cts: $padded early branches delayed"

# Effective arrival of a sink
proc sink_arrival {name sink} {
  set pin $name/[[[dict get $sink iterm] getMTerm] getName]
  switch [dict get $sink kind] {
    sram   { pin_arrival $pin }
    branch { mean_arrival [dict get $sink flops] }
    gate   { mean_arrival $::cfg_registers }
  }
}

# An SRAM's lead at FF over its launching registers
proc fast_lead {name sink} {
  expr {[mean_arrival [dict get $sink peers] fast] - [pin_arrival $name/clk fast]}
}

# A tap's score: its error at SS, and twice what an SRAM's lead at FF falls
# short of tap_sram_fast_lead
proc tap_score {name sink error} {
  set score [expr {abs($error)}]
  if {[dict get $sink kind] eq "sram"} {
    set score [expr {$score + 2 * max(0.0, $::tap_sram_fast_lead - [fast_lead $name $sink])}]
  }
  return $score
}

# ----------------------------------------------------------------------------
# Candidate taps
# ----------------------------------------------------------------------------
set ::candidates {}
# Levels 2 to 5 only. A leaf arrives later than every target, and its
# short wires leave no room for a chain, while a load on level 0 or 1
# moves half the registers.
foreach inst [$::block getInsts] {
  if {![regexp {^clkbuf_(regs_)?[2-5]_.*core_clk} [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set box [$inst getBBox]
  lappend ::candidates [list [[$output getNet] getName] \
    [pin_arrival [$inst getName]/Y] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach {node parent x y} $nodes {
  if {[string match u_port* $node]} continue
  lappend ::candidates [list clktrunk_${node}_net [pin_arrival clktrunk_$node/Y] [um $x] [um $y]]
}
puts "cts: [llength $::candidates] register tree and trunk nets to tap from"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
proc chain_name {name} {
  return clktap_[string map {. _} $name]
}

proc remove_chain {name} {
  set index 0
  while {[set inst [$::block findInst "[chain_name $name]_$index"]] ne "NULL"} {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr index
  }
}

# Buffer chain of length count from net source to the sink's pin
proc build_chain {name sink source count} {
  remove_chain $name
  set master [[ord::get_db] findMaster [dict get $sink buffer]]
  lassign [iterm_xy [dict get $sink iterm]] x y
  set input [$::block findNet $source]
  # The chain's buffers are spread evenly in x from the driver to the sink,
  # the first half at the driver's height and the rest at the sink's, so
  # that none lands over the SRAM row. The first stands at the driver,
  # because a long wire on the tap net would slow every register behind it
  # (taps on a level-1 net moved the register mean by 25 ps in a trial).
  set driver [lrange [lsearch -index 0 -inline $::candidates $source] 2 3]
  lassign $driver sx sy
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $::block $master "[chain_name $name]_$index"]
    set step [expr {double($index) / $count}]
    set by [expr {2 * $index < $count ? $sy : $y}]
    $inst setLocation [expr {int($sx + ($x - $sx) * $step)}] [expr {int($by)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set input [odb::dbNet_create $::block "[chain_name $name]_$index"]
    $input setSigType CLOCK
    [$inst findITerm Y] connect $input
  }
  [dict get $sink iterm] connect $input
}

# ----------------------------------------------------------------------------
# Tap search
# ----------------------------------------------------------------------------
# The model for a tap is the driver's arrival, a wire delay in proportion
# to the square of the distance, a delay a buffer and the sink's own part
# behind the chain (its wire, or the partition's or cfg_clk tree's
# insertion). The wire and buffer delays are refitted from every round's
# measurements. Each round builds the untried tap that the model puts
# nearest the target, measures all sinks at once and keeps the best.
set ::wire_delay   $::tap_wire_delay
set ::buffer_delay [dict create BUFx12_ASAP7_75t_L 30.0]
foreach name [dict keys $sinks] {
  if {[dict get $sinks $name kind] ne "branch"} {
    dict set sinks $name behind 0.0
  }
  dict set sinks $name tried {}
  dict set sinks $name best {}
  dict set sinks $name done 0
  dict set sinks $name tap {}
}
if {[dict exists $sinks u_clkdiv.u_gate.u_icg]} {
  # Before its first tap the gate's part is a guess: its own delay and a
  # three-level cfg_clk tree
  dict set sinks u_clkdiv.u_gate.u_icg behind 150.0
}

proc choose_tap {name sink} {
  lassign [iterm_xy [dict get $sink iterm]] x y
  set stage [dict get $::buffer_delay [dict get $sink buffer]]
  # A sink far from every upper level reaches past the nearest one
  set nearest Inf
  foreach candidate $::candidates {
    lassign $candidate net arrival cx cy
    set nearest [expr {min($nearest, (abs($cx - $x) + abs($cy - $y)) / double($::dbu))}]
  }
  set reach [expr {max($::tap_reach, $nearest + 20.0)}]
  set choice {}
  foreach candidate $::candidates {
    lassign $candidate net arrival cx cy
    set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($::dbu)}]
    if {$distance > $reach} continue
    for {set count 1} {$count <= $::tap_chain_max} {incr count} {
      if {[list $net $count] in [dict get $sink tried]} continue
      set estimate [expr {$arrival + $::wire_delay * $distance * $distance / $count + $count * $stage + [dict get $sink behind]}]
      set error [expr {abs($estimate - [dict get $sink target])}]
      if {$choice eq "" || $error < [lindex $choice 0]} {
        set choice [list $error $net $count $estimate $arrival $distance]
      }
    }
  }
  return $choice
}

# Targets follow the registers, which the taps load a little
proc refresh_targets {} {
  upvar sinks sinks
  set means {}
  foreach name [dict keys $sinks] {
    set peers [dict get $sinks $name peers]
    set key "[llength $peers] [lindex $peers 0]"
    if {![dict exists $means $key]} {
      dict set means $key [mean_arrival $peers]
    }
    dict set sinks $name target [expr {[dict get $means $key] - [dict get $sinks $name lead]}]
  }
}
refresh_targets

for {set round 0} {$round < $::tap_rounds} {incr round} {
  set built {}
  foreach name [dict keys $sinks] {
    set sink [dict get $sinks $name]
    if {[dict get $sink done]} continue
    set choice [choose_tap $name $sink]
    if {$choice eq ""} {
      dict set sinks $name done 1
      continue
    }
    lassign $choice error net count estimate source distance
    build_chain $name $sink $net $count
    dict set sinks $name tap [list $net $count $estimate $source $distance]
    dict set sinks $name tried [linsert [dict get $sinks $name tried] end [list $net $count]]
    lappend built $name
  }
  if {![llength $built]} break
  clock_model_estimate

  # Measure, and refit the wire, buffer and sink delays
  refresh_targets
  set stages {}
  set wire_sum 0.0
  set distance_sum 0.0
  foreach name $built {
    set sink [dict get $sinks $name]
    lassign [dict get $sink tap] net count estimate source distance
    set arrival [sink_arrival $name $sink]
    set error [expr {$arrival - [dict get $sink target]}]
    # The wire is fitted on the last segment, from the chain's last buffer
    # to the sink's pin. The first buffer stands at its driver, and a fit on
    # the first segment fell to nearly zero and took a tap 150 um away for a
    # good one (run top-route-4, 59 ps late).
    set first [pin_arrival [chain_name $name]_0/A]
    set last  [pin_arrival [chain_name $name]_[expr {$count - 1}]/Y]
    set at_pin [pin_arrival $name/[[[dict get $sink iterm] getMTerm] getName]]
    set segment [expr {$distance / $count}]
    set wire_sum [expr {$wire_sum + ($at_pin - $last) * $segment * $segment}]
    set distance_sum [expr {$distance_sum + $segment ** 4}]
    dict lappend stages [dict get $sink buffer] \
      [expr {($last - $first - ($count - 1) * ($at_pin - $last)) / $count}]
    dict set sinks $name behind [expr {$arrival - $at_pin}]
    if {[info exists ::env(TAP_DEBUG)]} {
      puts [format "  %s %s x%d at %.1f um: estimate %.1f arrival %.1f target %.1f wire %.1f chain %.1f" \
        $name $net $count $distance $estimate $arrival [dict get $sink target] [expr {$at_pin - $last}] [expr {$last - $first}]]
    }
    set score [tap_score $name $sink $error]
    if {[dict get $sink best] eq "" || $score < [lindex [dict get $sink best] 3]} {
      dict set sinks $name best [list $error $net $count $score]
    }
    if {$score <= $::tap_tolerance} {
      dict set sinks $name done 1
    }
  }
  dict for {master values} $stages {
    dict set ::buffer_delay $master [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  if {$distance_sum > 0} {
    set ::wire_delay [expr {max(0.0, $wire_sum / $distance_sum)}]
  }
  puts [format "cts: tap round %d, %d chains built, wire %.4f ps/um2, stages %s" $round [llength $built] $::wire_delay \
    [join [dict values [dict map {master value} $::buffer_delay {format %.1f $value}]] /]]
}

# Best tap of each sink
set rebuilt 0
foreach name [dict keys $sinks] {
  set sink [dict get $sinks $name]
  lassign [dict get $sink best] error net count
  if {[dict get $sink tap] ne "" && [lrange [dict get $sink tap] 0 1] eq [list $net $count]} continue
  build_chain $name $sink $net $count
  incr rebuilt
}
if {$rebuilt} {
  clock_model_estimate
}
refresh_targets

# ----------------------------------------------------------------------------
# Fine tuning
# ----------------------------------------------------------------------------
# Whole buffers leave up to half a stage of error. The last buffer of each
# chain outside the tolerance is tried in every drive strength below, all
# sinks at once, and each keeps the one nearest its target.
set tune_masters {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                  BUFx4_ASAP7_75t_L}
set tuned {}
foreach name [dict keys $sinks] {
  set sink [dict get $sinks $name]
  set score [tap_score $name $sink [expr {[sink_arrival $name $sink] - [dict get $sink target]}]]
  if {$score <= $::tap_tolerance} continue
  lassign [dict get $sink best] error net count
  dict set tuned $name [dict create inst [$::block findInst "[chain_name $name]_[expr {$count - 1}]"] \
    best [list $score [dict get $sink buffer]]]
}
foreach master $tune_masters {
  if {![dict size $tuned]} break
  set handle [[ord::get_db] findMaster $master]
  dict for {name entry} $tuned {
    [dict get $entry inst] swapMaster $handle
  }
  clock_model_estimate
  refresh_targets
  dict for {name entry} $tuned {
    set sink [dict get $sinks $name]
    set score [tap_score $name $sink [expr {[sink_arrival $name $sink] - [dict get $sink target]}]]
    if {$score < [lindex [dict get $entry best] 0]} {
      dict set tuned $name best [list $score $master]
    }
  }
}
dict for {name entry} $tuned {
  [dict get $entry inst] swapMaster [[ord::get_db] findMaster [lindex [dict get $entry best] 1]]
}
if {[dict size $tuned]} {
  clock_model_estimate
  refresh_targets
}
puts "cts: [dict size $tuned] chains tuned by the drive of their last buffer"

# A branch that no tap brings nearer its target than its own parent did
# goes back to that parent (a far branch came 71 ps late in a trial)
set restored 0
foreach name [dict keys $sinks] {
  set sink [dict get $sinks $name]
  if {[dict get $sink kind] ne "branch"} continue
  lassign [dict get $sink origin] parent before
  set error [expr {[sink_arrival $name $sink] - [dict get $sink target]}]
  if {abs($error) <= abs($before)} continue
  remove_chain $name
  [dict get $sink iterm] connect $parent
  dict set sinks $name best [list $before [$parent getName] 0]
  incr restored
}
if {$restored} {
  clock_model_estimate
  refresh_targets
}
puts "cts: $restored late branches back on their parent"

# Spur nodes that no tap and no later node loads are removed, from the end
set pruned 0
foreach node [lreverse $::spur_nodes] {
  set net [trunk_net $node]
  if {[llength [$net getITerms]] > 1} break
  odb::dbInst_destroy [$::block findInst clktrunk_$node]
  odb::dbNet_destroy $net
  incr pruned
}
if {$pruned} {
  clock_model_estimate
  refresh_targets
}
puts "cts: [expr {[llength $::spur_nodes] - $pruned}] of [llength $::spur_nodes] spur nodes kept"

# ----------------------------------------------------------------------------
# Partition pins: drive of their last buffer
# ----------------------------------------------------------------------------
# The trunk leaves each partition between 0.8 of a stage early and 0.2 late
# (clock_trunk.tcl), and the taps have loaded its nets since. The buffer that
# drives each partition's core_clk pin is tried in every drive below, all
# four at once, from the fastest (about 24 ps into 8 fF at SS) to the slowest
# (about 42 ps), and each keeps the one that brings its registers nearest
# the top registers' mean.
set pin_masters {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx10_ASAP7_75t_L
                 BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set pin_drivers {}
foreach name {u_port0 u_port1 u_port2 u_port3} {
  set net [[[$::block findInst $name] findITerm core_clk] getNet]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "cts: no buffer drives $name/core_clk"
  }
  lassign [partition_errors $core_registers] target errors
  dict set pin_drivers $name [dict create inst $driver \
    best [list [expr {abs([dict get $errors $name])}] [[$driver getMaster] getName]]]
}
foreach master $pin_masters {
  set handle [[ord::get_db] findMaster $master]
  if {$handle eq "NULL"} {
    error "cts: no master $master"
  }
  dict for {name entry} $pin_drivers {
    [dict get $entry inst] swapMaster $handle
  }
  clock_model_estimate
  lassign [partition_errors $core_registers] target errors
  puts [format "cts: partition pins driven by %s: %s" $master \
    [join [lmap {name error} $errors {format "%s %+.1f" $name $error}] ", "]]
  dict for {name entry} $pin_drivers {
    set error [expr {abs([dict get $errors $name])}]
    if {$error < [lindex [dict get $entry best] 0]} {
      dict set pin_drivers $name best [list $error $master]
    }
  }
}
dict for {name entry} $pin_drivers {
  [dict get $entry inst] swapMaster [[ord::get_db] findMaster [lindex [dict get $entry best] 1]]
  puts [format "cts: %-8s core_clk driven by %s (%s)" $name [lindex [dict get $entry best] 1] \
    [[dict get $entry inst] getName]]
}
clock_model_estimate
refresh_targets

puts "cts: clock taps at the slow corner with the model's stage errors (ps), SRAM lead at FF"
puts [format "  %-26s %-5s %8s %8s %7s %7s  %s" sink kind target arrival error "FF lead" tap]
foreach name [lsort -dictionary [dict keys $sinks]] {
  set sink [dict get $sinks $name]
  lassign [dict get $sink best] error net count
  set arrival [sink_arrival $name $sink]
  set lead [expr {[dict get $sink kind] eq "sram" ? [format %7.1f [fast_lead $name $sink]] : [format %7s -]}]
  puts [format "  %-26s %-5s %8.1f %8.1f %7.1f %s  %s x%d" $name [dict get $sink kind] \
    [dict get $sink target] $arrival [expr {$arrival - [dict get $sink target]}] $lead $net $count]
}

lassign [partition_errors $core_registers] target errors
dict for {name error} $errors {
  puts [format "cts: %-8s registers %+.1f ps from the register mean %.1f ps" $name $error $target]
}

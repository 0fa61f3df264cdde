# ============================================================================
# clock_report.tcl : clock insertion, skew and slew against limits
# ============================================================================
# Sourced by flat_sta.tcl once the design, parasitics and SDC are in.

# ----------------------------------------------------------------------------
# Limits (ps)
# ----------------------------------------------------------------------------
# Tree name, insertion and skew, where an empty value is reported only. A tree
# is named after the functional clock whose port (or divider) roots it, so
# that shift mode is judged tree by tree. The partition's core_clk skew is
# part of the top's, so it is held to the same 100 ps.
set clock_limits {
  top {
    core_clk {595 100}
    cfg_clk  {714 {}}
    rx_clk*  {350 80}
  }
  port {
    core_clk {{} 100}
    rx_clk   {350 80}
  }
}
# CLOCK_LIMITS names a Tcl file that changes clock_limits
if {[info exists ::env(CLOCK_LIMITS)] && $::env(CLOCK_LIMITS) ne ""} {
  if {![file readable $::env(CLOCK_LIMITS)]} { fail "missing $::env(CLOCK_LIMITS)" }
  source $::env(CLOCK_LIMITS)
}

# Limits hold at SS, and the other corners are only reported
set clock_judged [expr {$corner eq "slow"}]

set clock_gate_cells {ICG*}
set memory_cells     {fakeram*}
set divider_pins     {u_clkdiv*/GCLK}

# ----------------------------------------------------------------------------
# Clock pin slew limit from the SDC
# ----------------------------------------------------------------------------
set clock_slew_limit {}
set channel [open $sdc]
set sdc_body [read $channel]
close $channel
set sdc_files [list $sdc]
foreach {- name} [regexp -all -inline -line {^\s*source\s+(constraints/\S+)} $sdc_body] {
  lappend sdc_files $name
}
foreach name $sdc_files {
  set channel [open $name]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
      foreach word [lrange $line 1 end] {
        if {[string is double -strict $word]} {
          set clock_slew_limit [expr {$clock_slew_limit eq "" ? $word : min($clock_slew_limit, $word)}]
          break
        }
      }
    }
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Sinks: flip-flop and SRAM clock pins
# ----------------------------------------------------------------------------
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  set gate 0
  foreach pattern $clock_gate_cells {
    if {[string match $pattern $cell]} { set gate 1 }
  }
  if {!$gate} { dict set sinks [get_full_name $pin] $pin }
}
foreach pattern $memory_cells {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern" *] {
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $pin is_register_clock]} { dict set sinks [get_full_name $pin] $pin }
    }
  }
}
if {![dict size $sinks]} { fail "clock report: no flip-flop or SRAM clock pin" }

# The edge that clocks the register, from its clock-to-output arc
proc active_edge {vertex} {
  set edge rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set arc_edge [$edges next]
    if {[$arc_edge role] eq "Reg Clk to Q"} {
      set edge [[lindex [$arc_edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $edge
}

# {clock mark} -> {arrival seconds, source pin name, path}
proc clock_arrivals {vertex edge side} {
  set found {}
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)(?: clk_src (\S+))?} [$path tag] -> clock mark source]} continue
    set key [list $clock $mark]
    set arrival [$path arrival]
    if {![dict exists $found $key]
        || ($side eq "max" && $arrival > [lindex [dict get $found $key] 0])
        || ($side eq "min" && $arrival < [lindex [dict get $found $key] 0])} {
      dict set found $key [list $arrival $source $path]
    }
  }
  $paths finish
  return $found
}

# Source latency of a clock edge at its port, in seconds. A generated clock
# counts from its master's port, so its own source latency is part of the tree.
proc source_latency {clock_name mark} {
  if {[info exists ::source_cache($clock_name,$mark)]} { return $::source_cache($clock_name,$mark) }
  set clock [sta::find_clock $clock_name]
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  set latency 0.0
  foreach source [$clock sources] {
    set vertex [lindex [$source vertices] end]
    dict for {key value} [clock_arrivals $vertex $edge max] {
      lassign $key name source_mark
      set other [sta::find_clock $name]
      if {[$clock is_generated]} {
        if {![$other is_generated]} { set latency [source_latency $name $source_mark] }
      } elseif {$name eq $clock_name && $source_mark eq $mark} {
        set latency [expr {[lindex $value 0] - [$clock time $edge]}]
      }
    }
  }
  set ::source_cache($clock_name,$mark) $latency
  return $latency
}

proc tree_name {clock_name source path} {
  set clock [sta::find_clock $clock_name]
  if {[$clock is_generated]} { return $clock_name }
  foreach pin [$path pins] {
    foreach pattern $::divider_pins {
      if {[string match $pattern [get_full_name $pin]]} { return cfg_clk }
    }
  }
  if {$source eq ""} { return $clock_name }
  return $source
}

# ----------------------------------------------------------------------------
# Insertion at every sink
# ----------------------------------------------------------------------------
# Each sink's insertion is the mean of its early and late arrival, less the
# source latency. The 5% derates are symmetric, so the mean is the tree's
# nominal delay, which the limits are written for.
set sink_file [open $out/clock_sinks.txt w]
puts $sink_file [format "%-10s %-14s %9s %9s %9s  %s" Tree Clock Insertion Late Early Pin]
set trees {}
set network {}
set unclocked {}
dict for {name pin} $sinks {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  set late [clock_arrivals $vertex $edge max]
  set early [clock_arrivals $vertex $edge min]
  if {![dict size $late]} {
    lappend unclocked $name
    puts $sink_file [format "%-10s %-14s %9s %9s %9s  %s" - - - - - $name]
    continue
  }
  dict for {key value} $late {
    lassign $key clock_name mark
    lassign $value late_arrival source path
    set early_arrival $late_arrival
    if {[dict exists $early $key]} { set early_arrival [lindex [dict get $early $key] 0] }

    set clock [sta::find_clock $clock_name]
    set edge_time [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set offset [expr {$edge_time + [source_latency $clock_name $mark]}]
    set insertion [expr {(($late_arrival + $early_arrival) / 2 - $offset) * 1e12}]
    set late_ps   [expr {($late_arrival - $offset) * 1e12}]
    set early_ps  [expr {($early_arrival - $offset) * 1e12}]

    set tree [tree_name $clock_name $source $path]
    dict lappend trees $tree [list $insertion $name $clock_name $late_ps]
    puts $sink_file [format "%-10s %-14s %9.1f %9.1f %9.1f  %s" $tree $clock_name $insertion $late_ps $early_ps $name]

    # Every pin on the way, buffers, gates and muxes included, for slew
    foreach step [$path pins] {
      dict set network $tree [get_full_name $step] $step
    }
  }
}
close $sink_file

# ----------------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------------
proc limits_of {tree} {
  dict for {pattern values} [dict get $::clock_limits $::level] {
    if {[string match $pattern $tree]} { return $values }
  }
  return {{} {}}
}

proc judge {value limit name} {
  if {$limit eq "" || !$::clock_judged || $value <= $limit} { return "" }
  lappend ::clock_failures "$name [format %.1f $value] > $limit"
  return " over"
}

set clock_failures {}
set table_file [open $out/clock_table.txt w]
set header [format "%-6s %-6s %-8s %-10s %-16s %6s %9s %9s %9s %9s %9s %9s %9s  %s" \
  Level Mode Corner Tree Clocks Sinks Min Max Skew "Late max" "Ins lim" "Skew lim" "Slew max" "Worst slew pin"]
puts $table_file $header
puts $header
foreach tree [lsort [dict keys $trees]] {
  set values [lsort -real -index 0 [dict get $trees $tree]]
  set latest [tcl::mathfunc::max {*}[lmap value $values { lindex $value 3 }]]
  set minimum [lindex $values 0 0]
  set maximum [lindex $values end 0]
  set skew [expr {$maximum - $minimum}]
  set clocks [lsort -unique [lmap value $values { lindex $value 2 }]]
  lassign [limits_of $tree] insertion_limit skew_limit

  set worst_slew 0.0
  set worst_pin ""
  dict for {name pin} [dict get $network $tree] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $name
    }
  }

  set marks [judge $maximum $insertion_limit "$tree insertion"]
  append marks [judge $skew $skew_limit "$tree skew"]
  if {$clock_slew_limit ne ""} {
    append marks [judge $worst_slew $clock_slew_limit "$tree slew at $worst_pin"]
  }
  set row [format "%-6s %-6s %-8s %-10s %-16s %6d %9.1f %9.1f %9.1f %9.1f %9s %9s %9.1f  %s%s" \
    $level $mode $corner $tree [join $clocks ,] [llength $values] $minimum $maximum $skew $latest \
    [expr {$insertion_limit eq "" ? "-" : $insertion_limit}] \
    [expr {$skew_limit eq "" ? "-" : $skew_limit}] $worst_slew $worst_pin $marks]
  puts $table_file $row
  puts $row
}
# SRAM clock lead, reported and not judged. It is how far each SRAM clock
# pin's insertion lies before the mean of the same tree's flops outside the
# partitions (55 to 60 ps at SS in the plan review, finding R12).
set memory_pins {}
foreach pattern $memory_cells {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern" *] {
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $pin is_register_clock]} { lappend memory_pins [get_full_name $pin] }
    }
  }
}
set lead_lines {}
foreach tree [lsort [dict keys $trees]] {
  set flops {}
  set memories {}
  foreach value [dict get $trees $tree] {
    lassign $value insertion name
    if {$name in $memory_pins} {
      lappend memories $insertion
    } elseif {![string match u_port* $name]} {
      lappend flops $insertion
    }
  }
  if {![llength $memories] || ![llength $flops]} continue
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$flops]] / [llength $flops]}]
  set leads [lsort -real [lmap insertion $memories { expr {$mean - $insertion} }]]
  lappend lead_lines [format "SRAM lead %s %s %s %s: %d SRAM clock pins, %.1f to %.1f ps before the mean of %d flops (%.1f ps)" \
    $level $mode $corner $tree [llength $memories] [lindex $leads 0] [lindex $leads end] [llength $flops] $mean]
}
foreach line $lead_lines {
  puts $table_file $line
  puts $line
}
# A sink that no clock reaches cannot be measured, so it fails the report
if {[llength $unclocked]} {
  set row [format "%-6s %-6s %-8s %-10s %-16s %6d  no clock reaches these sinks (clock_sinks.txt)" \
    $level $mode $corner - - [llength $unclocked]]
  puts $table_file $row
  puts $row
  if {$clock_judged} { lappend clock_failures "[llength $unclocked] sinks without a clock" }
}
puts $table_file "Min, Max and Skew take each sink's mean of early and late arrival; Late max is the latest late arrival."
if {$clock_slew_limit eq ""} {
  puts $table_file "No clock path slew limit in the SDC, slew is reported only."
} else {
  puts $table_file "Clock path slew limit from the SDC: $clock_slew_limit ps"
}
close $table_file

if {!$clock_judged} {
  set clock_verdict REPORT
} elseif {[llength $clock_failures]} {
  set clock_verdict FAIL
} else {
  set clock_verdict PASS
}
set clock_line "CLOCK $label: $clock_verdict [dict size $trees] trees, [dict size $sinks] sinks"
if {[llength $clock_failures]} { append clock_line ", [join $clock_failures {, }]" }
stamp clocks
puts $clock_line
set file [open $out/clock_summary.txt w]
puts $file $clock_line
close $file

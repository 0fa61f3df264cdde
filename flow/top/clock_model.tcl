# ============================================================================
# clock_model.tcl : clock arrivals with measured wire model errors
# ============================================================================
# The tree stage times clock nets with M5 wires. Routed, the trunk's
# double-width root nets came 12 to 20 ps faster and its M4 legs along the
# partition row slower, which left the partitions about 27 ps late against
# the top's registers (run top-route-6). Each stage's error, measured on a
# routed run (clock_calibration.tcl), is summed along a clock pin's path. A
# new load on a measured net takes the mean of that net's loads, and a new
# net counts as exact.

set ::clock_model_file [file join [file dirname [info script]] clock_calibration.tsv]
set ::clock_model_errors {}
set ::clock_model_means {}
set ::clock_model_memo {}
set ::clock_model_pins {}
set ::clock_model_corners {slow fast}

proc clock_model_read {} {
  set handle [open $::clock_model_file]
  set rows 0
  set sums {}
  while {[gets $handle line] >= 0} {
    if {[string match #* $line] || [string match net\t* $line] || $line eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 4} {
      error "clock model: cannot read line '$line' of $::clock_model_file"
    }
    lassign $fields net load slow fast
    # Tap chains are built anew by each tree stage, so rows of the measured
    # run's chains (clktap_*) describe chains that no longer exist
    if {[string match clktap_* $net]} continue
    if {![string is double -strict $slow] || ($fast ne "" && ![string is double -strict $fast])} {
      error "clock model: no figure in line '$line' of $::clock_model_file"
    }
    dict set ::clock_model_errors $net $load [dict create slow $slow fast $fast]
    foreach corner {slow fast} value [list $slow $fast] {
      if {$value ne ""} { dict lappend sums "$net $corner" $value }
    }
    incr rows
  }
  close $handle
  if {$rows < 100} {
    error "clock model: only $rows stages in $::clock_model_file"
  }
  dict for {key values} $sums {
    dict set ::clock_model_means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  puts "clock model: $rows stage errors read from [file tail $::clock_model_file]"
}
clock_model_read

# Error of the stage into one load of a net
proc clock_stage_error {net load corner} {
  if {[dict exists $::clock_model_errors $net $load]} {
    set value [dict get $::clock_model_errors $net $load $corner]
    if {$value ne ""} { return $value }
  }
  if {[dict exists $::clock_model_errors $net *] && [string match */CLK $load]} {
    set value [dict get $::clock_model_errors $net * $corner]
    if {$value ne ""} { return $value }
  }
  if {[dict exists $::clock_model_means "$net $corner"]} {
    return [dict get $::clock_model_means "$net $corner"]
  }
  return 0.0
}

# Summed error up to the driver of a net, by the net's timing name
proc clock_net_base {net corner} {
  set key "$net $corner"
  if {[dict exists $::clock_model_memo $key]} {
    return [dict get $::clock_model_memo $key]
  }
  set base 0.0
  set drivers [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $drivers] == 1} {
    set cell [get_cells -of_objects $drivers]
    foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      set input_net [get_nets -quiet -of_objects $input]
      if {$input_net eq ""} continue
      # The clock input: the one net that has a clock on it
      if {[llength [get_property $input clocks]] == 0} continue
      set base [clock_pin_error [get_full_name $input] $corner]
      break
    }
  }
  dict set ::clock_model_memo $key $base
  return $base
}

# Summed error at a clock pin; at an output pin, that of a new load on its net
proc clock_pin_error {pin corner} {
  set key "$pin $corner"
  if {[dict exists $::clock_model_pins $key]} {
    return [dict get $::clock_model_pins $key]
  }
  set value [clock_pin_error_walk $pin $corner]
  dict set ::clock_model_pins $key $value
  return $value
}

proc clock_pin_error_walk {pin corner} {
  set object [get_pins $pin]
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} { return 0.0 }
  set name [get_full_name $net]
  set base [clock_net_base $name $corner]
  if {[get_property $object direction] eq "output"} {
    if {[dict exists $::clock_model_means "$name $corner"]} {
      return [expr {$base + [dict get $::clock_model_means "$name $corner"]}]
    }
    return $base
  }
  expr {$base + [clock_stage_error $name $pin $corner]}
}

# The tree changed: estimate again and forget the summed errors
proc clock_model_estimate {} {
  estimate_parasitics -placement
  set ::clock_model_memo {}
  set ::clock_model_pins {}
}

# ----------------------------------------------------------------------------
# Clock net delays for the later stages
# ----------------------------------------------------------------------------
# Once the tree is built, each clock net arc with a stage error gets the
# model's delay plus that error as an assigned delay, so that the repairs
# of the tree and global-route stages time the clock as the routed top will
# have it. The list goes to a file that those stages read
# (clock_delays.tcl); it is never read after detailed routing.
proc clock_model_write_delays {file} {
  sta::worst_slack_cmd max
  set handle [open $file w]
  puts $handle "# Clock net delays (ps) with the stage errors of flow/top/clock_calibration.tsv,"
  puts $handle "# written by the tree stage (flow/top/clock_model.tcl) for the pre-route stages."
  set count 0
  set names [lsort -unique [concat [dict keys $::clock_model_errors] \
    [lmap key [dict keys $::clock_model_means] {lindex $key 0}]]]
  foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} continue
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1} {
      set driver [lindex $drivers 0]
      set from [get_full_name $driver]
    } elseif {![llength $drivers] && [llength [set ports [get_ports -quiet -of_objects $net]]] == 1} {
      # The clock's own input port
      set driver [sta::get_port_pin $ports]
      set from [get_full_name $ports]
    } else {
      continue
    }
    set from_times [::clock_arrival::at_vertex [lindex [$driver vertices] 0] rise]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set to [get_full_name $load]
      set to_times [::clock_arrival::at_vertex [lindex [$load vertices] 0] rise]
      foreach corner $::clock_model_corners {
        set error [clock_stage_error $name $to $corner]
        # Arcs under 0.5 ps were once left out; on the 58% outline their
        # sum reached 5.1 ps at a register (tree trial u58)
        if {$error == 0.0} continue
        set delay {}
        dict for {clock corners} $to_times {
          if {[dict exists $from_times $clock $corner] && [dict exists $corners $corner]} {
            set delay [expr {([dict get $corners $corner] - [dict get $from_times $clock $corner]) * 1e12}]
            break
          }
        }
        if {$delay eq ""} continue
        puts $handle [format "%s\t%s\t%s\t%.2f" $corner $from $to [expr {max(0.0, $delay + $error)}]]
        incr count
      }
    }
  }
  close $handle
  puts "clock model: $count clock net delays written to [file tail $file]"
  return $count
}

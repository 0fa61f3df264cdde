# ============================================================================
# clock_delays.tcl : tree stage clock net delays for later stages
# ============================================================================
# Sourced by each session from the tree stage to the global-route ECO,
# after the SDC, and by the global-route ECO before it (eco.tcl). It
# assigns the clock net delays that the tree stage wrote (clock_model.tcl:
# the placement model's delay plus the stage error measured on a routed
# run) for the corners that the session has loaded, so that repairs time
# the clock as the routed top will. Routed sessions read extracted wires
# and never source this file.

proc clock_delays_apply {file} {
  if {![file exists $file]} {
    error "clock delays: $file not found (written by the tree stage)"
  }
  # A session with one unnamed corner names it in ::clock_delays_corner
  set single [info exists ::clock_delays_corner]
  if {$single} {
    set corners [list $::clock_delays_corner]
  } else {
    set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
  }
  set handle [open $file]
  set applied 0
  set lines 0
  while {[gets $handle line] >= 0} {
    if {[string match #* $line] || $line eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 4} {
      error "clock delays: cannot read line '$line' of $file"
    }
    lassign $fields corner from to delay
    incr lines
    if {$corner ni $corners} continue
    set from_pin [expr {[llength [get_ports -quiet $from]] ? [get_ports $from] : [get_pins $from]}]
    if {$single} {
      set_assigned_delay -net -from $from_pin -to [get_pins $to] $delay
    } else {
      set_assigned_delay -net -corner $corner -from $from_pin -to [get_pins $to] $delay
    }
    incr applied
  }
  close $handle
  if {!$lines} {
    error "clock delays: no delay in $file"
  }
  puts "clock delays: $applied of $lines clock net delays assigned for corners $corners"
}

clock_delays_apply $::env(RESULTS_DIR)/4_clock_delays.tsv

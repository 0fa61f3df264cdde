# ============================================================================
# sdc.tcl : stand-alone hand-off SDC of one mode and corner
# ============================================================================

source [file join [file dirname [info script]] libs.tcl]

set design $::env(VIEWS_DESIGN)
set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set out    $::env(VIEWS_DIR)
set work   $::env(VIEWS_WORK)
set source constraints/${design}_$mode.sdc
set name   ${design}_${mode}_$corner

views_read_liberty $corner
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# ----------------------------------------------------------------------------
# Project constraints on the built tree
# ----------------------------------------------------------------------------
# The partition's shift SDC takes the top's planned core_clk arrival by
# corner from SIGNOFF_ROLE, which the sign-off command sets in its sessions.
# The file is sourced in a proc, so that its own variables stay apart from
# this script's.
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built  1
proc project_constraints {file} {
  source $file
}
project_constraints $source

# With test_mode at 1 the clock gates' SE pins are constant 1, and OpenSTA
# then passes no rising edge through an ICG, which leaves every gated
# register unclocked in shift. Sign-off times them, so the pins are left
# unknown (set_logic_dc), as in the project's own shift sessions, and the
# written SDC carries the setting.
if {$mode eq "shift"} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  if {[llength $gates]} {
    set_logic_dc [get_pins -of $gates -filter "name == SE"]
  }
}

# Slack at every data port and the worst slacks, which the read-back of
# the written SDC must give again
set port_slacks [views_port_slacks]
set file [open $work/$name.ports w]
dict for {port pair} $port_slacks {
  puts $file "$port [join $pair { }]"
}
close $file

set file [open $work/$name.slack w]
dict for {figure value} [views_worst_slacks $port_slacks] {
  puts $file [format "%-13s %s" $figure $value]
}
close $file

# ----------------------------------------------------------------------------
# Port delays as numbers
# ----------------------------------------------------------------------------
# The constraints count port delays from a register's clock pin
# (-reference_pin), which keeps them right on every layout but needs a timer
# with this database. Each such delay is written instead against the ideal
# clock edge, with the pin's arrival at this corner added (inputs) or taken
# off (outputs). OpenSTA takes the pin's late arrival for a -max delay and
# its early arrival for a -min delay, at both port directions. The arrival
# holds the clock's source latency (cfg_clk's path to its divider, the
# partition's planned core_clk arrival in shift), so each such delay is
# marked -source_latency_included, or the timer would add it again.
set raw $work/$name.raw.sdc
write_sdc $raw

proc resolve {line} {
  set pattern {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$}
  if {![regexp $pattern $line -> command value before reference after]} {
    return [list $line]
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $before -> clock]} {
    views_fail "no clock in: $line"
  }
  set pin [get_pins $reference]
  set clocks [lmap one [get_property $pin clocks] { get_name $one }]
  if {$clocks ne [list $clock]} {
    views_fail "$reference carries clocks {$clocks}, not $clock alone"
  }
  set edge [expr {[string match {*-clock_fall*} $before] ? "fall" : "rise"}]
  set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]

  # On a numeric output delay OpenSTA credits the path up to a generated
  # clock's source pin (cfg_clk: core_clk up to the divider's gate) as
  # reconvergence pessimism, which it does not with a reference pin. That
  # spread is taken back, so that every port keeps the slack that the
  # project's constraints give it.
  set spread 0.0
  set object [get_clocks $clock]
  if {$command eq "set_output_delay" && [get_property $object is_generated]} {
    set source [get_property $object sources]
    set spread [expr {[get_property $source arrival_max_$edge] - [get_property $source arrival_min_$edge]}]
  }

  set sides {}
  foreach side {min max} {
    if {[regexp "\\s-${side}(\\s|\$)" "$before$after"]} { lappend sides $side }
  }
  if {![llength $sides]} {
    set sides {min max}
    append before " -SIDE"
  }

  set lines {}
  foreach side $sides {
    set arrival [get_property $pin arrival_${side}_$edge]
    set credit [expr {$side eq "max" ? $spread : -$spread}]
    set delay [format %.4f [expr {$value + $sign * ($arrival - $edge_time) + $credit}]]
    lappend lines [string map [list -SIDE -$side] "$command $delay $before -source_latency_included$after"]
  }
  return $lines
}

set text [open $raw]
set file [open $out/$name.sdc w]
puts $file "# Generated by flow/views/sdc.tcl from $source, $mode mode at the $corner corner"
puts $file "# ([dict get {slow SS typical TT fast FF} $corner]), on [file tail $::env(VIEWS_ODB)] with its extracted parasitics."
puts $file "# Port delays count from the ideal clock edge and hold the clock arrival of"
puts $file "# this layout at this corner. Times in ps, capacitances in fF."
set resolved 0
while {[gets $text line] >= 0} {
  if {[string match {#*} $line]} continue
  foreach written [resolve $line] {
    puts $file $written
    if {$written ne $line} { incr resolved }
  }
}
close $text
close $file
puts "views: $name.sdc with $resolved port delays resolved"

# The written SDC must need neither this database nor sign-off's arrival procs
set file [open $out/$name.sdc]
set written [read $file]
close $file
foreach word {-reference_pin at_mean_arrival mean_clock_arrival clock_arrival} {
  if {[string first $word $written] >= 0} {
    views_fail "$name.sdc still holds $word"
  }
}

# ----------------------------------------------------------------------------
# Constraints of the timing model
# ----------------------------------------------------------------------------
# write_timing_model counts an input's driving cell into every arc from it,
# the clock ports' included, so the model is written without drivers. The
# integrator's own cells drive these pins.
if {$mode eq "func"} {
  set file [open $work/${design}_model_$corner.sdc w]
  foreach line [split $written \n] {
    if {![string match {set_driving_cell *} $line]} { puts $file $line }
  }
  close $file
}

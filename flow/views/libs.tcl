# ============================================================================
# libs.tcl : Liberty and timing procs of the view sessions
# ============================================================================

# Kit cells in the flow's VT flavours, then VIEWS_LIBS (the SRAM model and,
# at the top, the partition's view of the same corner)
proc views_read_liberty {corner} {
  # The kit's combinational cells carry timing groups on output pins, which
  # are read as STA-1212 warnings by the thousand
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }

  set kit     $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {RVT LVT} {
    foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SEQ 220123 {} SIMPLE 211120 .gz} {
      read_liberty $kit/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date.lib$suffix
    }
  }
  if {[info exists ::env(VIEWS_LIBS)]} {
    foreach lib $::env(VIEWS_LIBS) {
      read_liberty $lib
    }
  }
}

# Slack at every data port as {port {setup hold}}, and the worst slacks of
# the design, from inputs and to outputs. Port slacks are read right after
# the SDC, because after check_setup OpenSTA gave unclocked inputs the negated
# input delay for slack instead of INF.
proc views_port_slacks {} {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    dict set slacks [get_full_name $port] [views_port_slack $port [get_fanout -from $port -levels 1]]
  }
  foreach port [all_outputs] {
    dict set slacks [get_full_name $port] [views_port_slack $port [get_fanin -to $port -levels 1]]
  }
  return $slacks
}

# A port that connects to nothing (the unread AXI bits) is its own endpoint,
# with a slack that depends on the order of queries, so it is taken as open
proc views_port_slack {port neighbours} {
  if {[llength $neighbours] <= 1} {
    return {open open}
  }
  return [list [get_property $port slack_max] [get_property $port slack_min]]
}

proc views_worst_slacks {port_slacks} {
  set worst [dict create \
    setup        [format %.6f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    hold         [format %.6f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    input_setup  INF input_hold  INF \
    output_setup INF output_hold INF]
  foreach port [all_outputs] {
    dict set outputs [get_full_name $port] 1
  }
  dict for {port pair} $port_slacks {
    set side [expr {[dict exists $outputs $port] ? "output" : "input"}]
    foreach figure [list ${side}_setup ${side}_hold] value $pair {
      set known [dict get $worst $figure]
      if {[string is double -strict $value] && ($known eq "INF" || $value < $known)} {
        dict set worst $figure $value
      }
    }
  }
  return $worst
}

# Runs a command and returns the warnings that it prints
proc views_warnings_of {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} { views_fail "$command: $message" }
  return [regexp -all -inline -line {^Warning.*$} $text]
}

# Early and late insertion of each clock from report_clock_latency, as
# {clock {rise {early late} fall {early late}}}
proc views_clock_insertion {} {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 3
  set report [sta::redirect_string_end]
  set insertion {}
  foreach section [lrange [split [string map {"\nClock " \x01} "\n$report"] \x01] 1 end] {
    set clock [lindex $section 0]
    foreach edge {rise fall} {
      set pattern "$edge -> $edge\\n.*?\\n\\s*(\[-0-9.\]+)\\s+(\[-0-9.\]+) latency"
      if {[regexp $pattern $section -> early late]} {
        dict set insertion $clock $edge [list $early $late]
      }
    }
  }
  return $insertion
}

# Stops the session with a message that make prints
proc views_fail {message} {
  puts "views: FAIL $message"
  exit 1
}

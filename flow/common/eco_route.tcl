# ============================================================================
# eco_route.tcl : reroute of a routed block after an ECO
# ============================================================================

# Sourced by flow/port/eco_hold.tcl and flow/top/eco_hold.tcl after their
# edits and legalization, inside a global_route -start_incremental bracket.
#
# Routing only the touched nets and their neighbours failed. detailed_route
# stopped in its third iteration with DRT-1231 on a flop's SI pin
# (u_fifo.g_entry[1].entry_word[91]), whose access points the kept wires of
# other nets covered, twice (run port-eco-1). So every signal and clock wire
# is destroyed and the block is routed again from its global routes, which
# keep the guides of the routed database for untouched nets.

namespace eval ::eco_route {}

# Every signal and clock net of the block
proc ::eco_route::all_nets {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
  return $nets
}

proc ::eco_route::destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

# Global and detailed route
proc ::eco_route::route {block nets drc_report threads} {
  destroy_wires $nets
  puts "eco_route: [dict size $nets] nets routed again"
  global_route -end_incremental
  set_thread_count $threads
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
      return
    }
    if {$attempt == 4 || ![regexp {DRT-1231} $message]} {
      error "eco_route: detailed_route failed: $message"
    }
    # The pin is named in the log line just before the error
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [::eco_route::log_tail]]
    if {[llength $pins] == 0} { error "eco_route: DRT-1231 without a pin name: $message" }
    set more [dict create]
    foreach {all pin} $pins {
      set inst [$block findInst [file dirname $pin]]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} [file dirname $pin]]] }
      if {$inst eq "NULL"} { error "eco_route: no instance for $pin" }
      set n [[$inst findITerm [file tail $pin]] getNet]
      if {$n ne "NULL"} { dict set more [$n getName] $n }
    }
    puts "eco_route: DRT-1231 on [dict keys $more], those nets too, attempt [expr {$attempt + 1}]"
    global_route -start_incremental
    destroy_wires $more
    global_route -end_incremental
  }
}

# The session's log, as the flow's run target writes it
proc ::eco_route::log_tail {} {
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  if {![file exists $log]} { return "" }
  set fh [open $log]
  set text [read $fh]
  close $fh
  return [string range $text end-20000 end]
}

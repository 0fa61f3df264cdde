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

# The nets of the pins that DRT-1231 names in the log lines before the
# error, as a dict of name and net; empty when no pin is named
proc ::eco_route::blocked_nets {block} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [log_tail]]
  set nets [dict create]
  foreach {all pin} $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} [file dirname $pin]]] }
    if {$inst eq "NULL"} { error "eco_route: no instance for $pin" }
    set net [[$inst findITerm [file tail $pin]] getNet]
    if {$net ne "NULL"} { dict set nets [$net getName] $net }
  }
  return $nets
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
    set more [blocked_nets $block]
    if {![dict size $more]} { error "eco_route: DRT-1231 without a pin name: $message" }
    puts "eco_route: DRT-1231 on [dict keys $more], those nets too, attempt [expr {$attempt + 1}]"
    global_route -start_incremental
    destroy_wires $more
    global_route -end_incremental
  }
}

# Violations in the router's report
proc ::eco_route::violations {drc_report} {
  if {![file exists $drc_report]} { error "eco_route: the router wrote no violation report $drc_report" }
  set fh [open $drc_report]
  set count [regexp -all -line {^\s*violation type:} [read $fh]]
  close $fh
  return $count
}

# Every signal and clock net routed again from a new global route, with the
# layer settings of the top's global route stage (flow/top/route_prepare.tcl).
# Routing every net again inside the incremental bracket keeps the guides
# that the bracket made, and on run top-route-10 the router left the same
# 594 violations with them as with the kept wires, where new chains and the
# nets of kept cells share the channels between the SRAMs.
proc ::eco_route::route_fresh {block drc_report threads} {
  destroy_wires [all_nets $block]
  puts "eco_route: every signal and clock net routed again from a new global route"
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set arguments {-congestion_iterations 30 -congestion_report_iter_step 5 -verbose}
  if {[info exists ::env(GLOBAL_ROUTE_ARGS)]} { set arguments $::env(GLOBAL_ROUTE_ARGS) }
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_route_congestion.rpt {*}$arguments
  set_thread_count $threads
  file delete $drc_report
  detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# Every signal and clock net routed again in a new session, on the global
# routes that the database holds: the incremental bracket's for the changed
# nets and the flow's own for every other net. Untouched nets keep their
# layers and detours, so the paths that later stages judged move less than
# with a new global route.
proc ::eco_route::route_guides {block drc_report threads} {
  if {![grt::have_routes]} { error "eco_route: the database holds no global routes" }
  destroy_wires [all_nets $block]
  puts "eco_route: every signal and clock net routed again on the global routes of the database"
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_thread_count $threads
  file delete $drc_report
  detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# Route only the nets whose pins changed, keeping every other wire, and
# the whole block again from a new global route if that fails. Called inside
# a global_route -start_incremental bracket, like route. A pin that the
# kept wires of an untouched net cut off from every access point stops the
# router with DRT-1231; that net's wires are destroyed too and the router
# runs again. Returns "changed" or "all", the nets that were routed again.
# With fallback 0 a route that does not end clean returns "stalled" and
# leaves the new route of every net to a session of its own: the router
# keeps its copy of the block between runs in one session, and on run
# top-route-11 a second run there began from the first one's markers.
proc ::eco_route::route_changed {block nets drc_report threads {fallback 1}} {
  destroy_wires $nets
  puts "eco_route: [dict size $nets] changed nets routed again, the other wires kept"
  global_route -end_incremental
  set_thread_count $threads
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    file delete $drc_report
    if {![catch {detailed_route -output_drc $drc_report -verbose 1 \
                   -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)} message]} {
      set count [violations $drc_report]
      if {$count == 0} { return changed }
      puts "eco_route: $count violations left with the other wires kept"
      break
    }
    if {![regexp {DRT-1231} $message]} {
      puts "eco_route: detailed_route stopped with the other wires kept: $message"
      break
    }
    set more [blocked_nets $block]
    if {![dict size $more]} {
      puts "eco_route: DRT-1231 without a pin name: $message"
      break
    }
    if {$attempt == 4} break
    puts "eco_route: DRT-1231 on [dict keys $more], those nets too, attempt [expr {$attempt + 1}]"
    global_route -start_incremental
    destroy_wires $more
    global_route -end_incremental
  }
  if {!$fallback} { return stalled }
  route_fresh $block $drc_report $threads
  return all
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

# ============================================================================
# scan_inputs.tcl : no register captures a scan input in functional mode
# ============================================================================
# The top's functional SDC declares the setup paths from the scan_in ports
# false, since with scan_enable held at 0 every scan flop takes its D input.
# This session proves the structure behind that exception on the netlists:
# every timing endpoint that a scan input reaches, along any arc, is the SI
# pin of a scan flop whose SE pin the mode's case analysis holds at 0. It
# fails on an endpoint of any other kind (a D pin, a latch, a macro or a
# partition pin without a netlist, an output port), on an SE pin that is
# not at 0, and on a scan input that reaches no register.
#
# Run by scripts/scan_inputs.sh, which sets:
#   SCAN_INPUTS_NETLISTS  netlists, the hierarchy's leaves first
#   SCAN_INPUTS_DESIGN    top module
#   SCAN_INPUTS_SDC       the functional constraints
#   SCAN_INPUTS_PORTS     pattern of the scan input ports
#   SCAN_INPUTS_OUT       report file

proc fail {message} {
  puts "SCAN INPUTS: FAIL $message"
  exit 1
}

foreach name {NETLISTS DESIGN SDC PORTS OUT} {
  if {![info exists ::env(SCAN_INPUTS_$name)] || $::env(SCAN_INPUTS_$name) eq ""} {
    fail "SCAN_INPUTS_$name is not set"
  }
}
set netlists $::env(SCAN_INPUTS_NETLISTS)
set design   $::env(SCAN_INPUTS_DESIGN)
set sdc      $::env(SCAN_INPUTS_SDC)
set pattern  $::env(SCAN_INPUTS_PORTS)
set out      $::env(SCAN_INPUTS_OUT)

# The structure does not depend on the corner; SS is read
set kit $::env(FLOW_HOME)/platforms/asap7
set libs {}
foreach vt {RVT LVT} {
  foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SEQ 220123 {} SIMPLE 211120 .gz} {
    lappend libs $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib$suffix
  }
}
lappend libs $kit/lib/NLDM/fakeram_256x128.lib
foreach file [concat $libs $netlists $sdc] {
  if {![file readable $file]} { fail "missing $file" }
}

suppress_msg 1212
foreach lib $libs { read_liberty $lib }
foreach netlist $netlists { read_verilog $netlist }
if {[catch {link_design $design} message]} { fail "link_design $design: $message" }

# A leaf cell without a model would hide what lies behind it
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    fail "[get_full_name $cell] ([get_property $cell ref_name]) has no timing model"
  }
}

set ::env(SIGNOFF_MODE) func
if {[catch {read_sdc $sdc} message]} { fail "read_sdc $sdc: $message" }

set ports [get_ports -quiet $pattern]
if {![llength $ports]} { fail "no port matches $pattern" }

# ----------------------------------------------------------------------------
# Endpoints of each scan input
# ----------------------------------------------------------------------------
# The timing graph is walked from each port along every wire and
# combinational edge, also those that case analysis disables, so the cone
# does not rest on the constants that it is meant to show. A pin with no
# such edge onward is an endpoint. An edge of any other kind from a data pin
# (a latch's D to Q) is a capture.
sta::worst_slack_cmd max

proc endpoint_problem {name pin} {
  set pin_name [get_full_name $pin]
  if {[$pin is_top_level_port]} { return "$name reaches output port $pin_name" }
  set inst [$pin instance]
  if {[get_property $pin lib_pin_name] ne "SI"} { return "$name reaches $pin_name, which is no SI pin" }
  set se [get_pins -quiet [get_full_name $inst]/SE]
  if {$se eq ""} { return "$name reaches $pin_name, whose cell has no SE pin" }
  set value [sta::pin_sim_logic_value $se]
  if {$value ne "0"} { return "$name reaches $pin_name, whose SE is '$value', not 0" }
  return ""
}

set lines {}
set problems {}
set total 0
foreach port $ports {
  set name [get_full_name $port]
  set start [sta::get_port_pin $port]
  set seen [dict create]
  set queue [list $start]
  dict set seen [get_full_name $start] 1
  set count 0
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set onward 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$role ni {wire combinational "tristate enable" "tristate disable"}} {
          if {$pin ne $start} { lappend problems "$name is captured at [get_full_name $pin] ($role)" }
          continue
        }
        set onward 1
        set next [$edge to_pin]
        set next_name [get_full_name $next]
        if {![dict exists $seen $next_name]} {
          dict set seen $next_name 1
          lappend queue $next
        }
      }
      $edges finish
    }
    if {$onward || $pin eq $start} continue
    set problem [endpoint_problem $name $pin]
    if {$problem ne ""} {
      lappend problems $problem
    } else {
      incr count
      lappend lines [format "%-16s %s (SE at 0)" $name [get_full_name $pin]]
    }
  }
  if {$count == 0} { lappend problems "$name reaches no SI pin" }
  incr total $count
}

set file [open $out w]
puts $file "Scan inputs in functional mode: every endpoint that they reach"
puts $file "Netlists: [join $netlists {, }]"
puts $file "Constraints: $sdc"
puts $file ""
foreach line $lines { puts $file $line }
foreach problem $problems { puts $file "FAIL $problem" }
close $file

if {[llength $problems]} {
  foreach problem [lrange $problems 0 9] { puts "scan_inputs: $problem" }
  fail "[llength $problems] endpoints of [llength $ports] scan inputs break the rule ($out)"
}
puts "SCAN INPUTS: PASS [llength $ports] scan inputs reach $total SI pins, each with SE at 0 ($out)"

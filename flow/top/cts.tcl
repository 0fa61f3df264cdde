# ============================================================================
# cts.tcl : clock taps, scan ports, timing repair
# ============================================================================

# Port budgets follow the built tree. SDC_FILE is unset in this stage, so
# the flow SDC comes under a name of its own.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_taps.tcl]

# ----------------------------------------------------------------------------
# Clock net delays with the model's stage errors
# ----------------------------------------------------------------------------
# The taps were fitted on the model's arrivals plus the stage errors. From
# here on the clock nets carry those errors as assigned delays, in this
# session and in every later one up to the global-route ECO
# (clock_delays.tcl), and each clock pin's arrival is checked against the
# sum that the taps were fitted on.
set expected {}
set check_pins {}
foreach inst [$::block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    lappend check_pins [$inst getName]/clk
  } elseif {$master eq "sarod_port"} {
    lappend check_pins [$inst getName]/core_clk
  }
}
lappend check_pins {*}[lrange $core_registers 0 199]
foreach pin $check_pins {
  foreach corner {slow fast} {
    dict set expected "$pin $corner" [pin_arrival $pin $corner]
  }
}
clock_model_write_delays $::env(RESULTS_DIR)/4_clock_delays.tsv
source [file join [file dirname [info script]] clock_delays.tcl]
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set worst 0.0
dict for {key value} $expected {
  lassign $key pin corner
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  set arrival [expr {[dict get [lindex [dict values $times] 0] $corner] * 1e12}]
  if {abs($arrival - $value) > abs($worst)} {
    set worst [expr {$arrival - $value}]
    set worst_pin "$pin at $corner"
  }
}
puts [format "cts: assigned clock delays give the fitted arrivals within %.1f ps on %d pins (worst %s)" \
  $worst [llength $check_pins] [expr {$worst == 0.0 ? "-" : $worst_pin}]]
if {abs($worst) > 5.0} {
  error "cts: assigned clock delays miss the fitted arrivals by [format %.1f $worst] ps at $worst_pin"
}

source [file join [file dirname [info script]] scan_ports.tcl]

# scan_enable and test_mode are free in the flow constraints, so their nets
# get buffer trees here
repair_design
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair in functional timing
# ----------------------------------------------------------------------------
# With both corners in one session, cfg_clk takes the slow corner's latency
# up to its gate at the fast corner too, which shows over 100 ps of hold
# between core_clk and cfg_clk that sign-off, one corner at a time, does not
# see. Those paths are left out of hold repair here and repaired in a
# session with the fast corner alone (cts_cfg_hold.tcl).
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
unset_path_exceptions -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

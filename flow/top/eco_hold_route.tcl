# ============================================================================
# eco_hold_route.tcl : routed hold stage, new route of every net
# ============================================================================

# Runs when eco_hold.tcl's route of the changed nets stalled. The router
# keeps its state between runs in one session, so a new session starts it
# from the placed database alone. ECO_HOLD_ROUTE=guides routes on the global
# routes that the database holds; fresh makes a new global route first.

set out        $::env(ECO_OUT)
set drc_report $::env(REPORTS_DIR)/5_5_route_hold_drc.rpt
set how        $::env(ECO_HOLD_ROUTE)

proc fail {text} {
  puts "eco_hold: FAIL $text"
  exit 1
}

read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
source $::env(SAROD_ROOT)/flow/top/final_prepare.tcl
source $::env(SAROD_ROOT)/flow/common/eco_route.tcl

switch -- $how {
  guides  { ::eco_route::route_guides $block $drc_report $::env(NUM_CORES) }
  fresh   { ::eco_route::route_fresh $block $drc_report $::env(NUM_CORES) }
  default { fail "ECO_HOLD_ROUTE is '$how', not guides or fresh" }
}
puts "eco_hold: every net routed again in a session of its own ($how)"

source $::env(SAROD_ROOT)/flow/top/eco_hold_finish.tcl

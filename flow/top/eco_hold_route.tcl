# ============================================================================
# eco_hold_route.tcl : routed hold stage, new route of every net
# ============================================================================

# Runs when eco_hold.tcl's route of the changed nets stalled. A new
# session starts the router from the placed database alone.

set out        $::env(ECO_OUT)
set drc_report $::env(REPORTS_DIR)/5_5_route_hold_drc.rpt

proc fail {text} {
  puts "eco_hold: FAIL $text"
  exit 1
}

read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
source $::env(SAROD_ROOT)/flow/top/final_prepare.tcl
source $::env(SAROD_ROOT)/flow/common/eco_route.tcl

::eco_route::route_fresh $block $drc_report $::env(NUM_CORES)
puts "eco_hold: every net routed again in a session of its own"

source $::env(SAROD_ROOT)/flow/top/eco_hold_finish.tcl

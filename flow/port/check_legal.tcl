# ============================================================================
# check_legal.tcl : legal placement and a whole power grid after legalization
# ============================================================================

# Both commands raise an error on a violation, which stops the stage
check_placement -verbose

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ============================================================================
# floorplan.tcl : scan flop swap on the new floorplan
# ============================================================================

source flow/scripts/scan_swap.tcl

set swapped [::scan::swap_flops scan_enable]
puts "scan: $swapped flip-flops swapped for scan flip-flops"
if {$swapped == 0} {
  error "scan: no flip-flop was swapped"
}

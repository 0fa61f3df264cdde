# ============================================================================
# scan_swap.tcl : scan flip-flops for the top's own registers
# ============================================================================

source $::env(SAROD_ROOT)/flow/scripts/scan_swap.tcl

set swapped [::scan::swap_flops scan_enable]
puts "scan: $swapped flip-flops swapped"
if {$swapped == 0} {
  error "scan: no flip-flop swapped"
}

# ============================================================================
# stitch.tcl : scan chains by location, one for each clock tree
# ============================================================================

source flow/scripts/scan_swap.tcl

# Chain 0 on core_clk, chain 1 on rx_clk
set lengths [::scan::stitch {
  {core_clk scan_in[0] scan_out[0]}
  {rx_clk   scan_in[1] scan_out[1]}
}]
puts "scan: chain lengths $lengths"

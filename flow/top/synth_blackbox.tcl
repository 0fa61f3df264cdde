# ============================================================================
# synth_blackbox.tcl : partition instances without parameter overrides
# ============================================================================

# The partition is hardened with its default FIFO_DEPTH, and the netlist
# reader of the later stages takes no parameters on a black box instance
setparam -unset FIFO_DEPTH t:sarod_port

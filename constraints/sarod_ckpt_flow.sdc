# ============================================================================
# sarod_ckpt_flow.sdc : flow constraints, scan controls left free
# ============================================================================
# The flow times the functional clocks with scan_enable and test_mode free,
# so that registers behind clock gates and shift paths are repaired as the
# sign-off modes time them. SAROD_ROOT is the repository root, set by the
# make fragment, because the flow reads a copy of this file.

set ::sarod_scan_free 1
source $::env(SAROD_ROOT)/constraints/sarod_ckpt_func.sdc

# scan_enable and test_mode are static in each sign-off mode, where case
# analysis holds them, so no path from them is timed in the flow
set_false_path -from [get_ports {scan_enable test_mode}]

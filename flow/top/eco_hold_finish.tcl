# ============================================================================
# eco_hold_finish.tcl : routed hold stage's check, fill and extraction
# ============================================================================

# Sourced by eco_hold.tcl and eco_hold_route.tcl with block, out,
# drc_report and fail set

if {![design_is_routed]} { fail "nets are left unrouted" }
set violations [::eco_route::violations $drc_report]
puts "eco_hold: $violations routing violations"
if {$violations} { fail "$violations routing violations after the route ($drc_report)" }

filler_placement $::env(FILL_CELLS)
check_placement -verbose

write_db $out

# Extracted wires for the sessions that judge the edit
if {![file exists $::env(RCX_RULES)]} { fail "no extraction rules $::env(RCX_RULES)" }
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_OUT_SPEF)
puts "eco_hold: wrote $out and [file tail $::env(ECO_OUT_SPEF)]"

# ============================================================================
# extract.tcl : extracted wires of a routed top database
# ============================================================================

proc fail {text} {
  puts "extract: FAIL $text"
  exit 1
}

read_db $::env(ECO_SOURCE)
source $::env(SAROD_ROOT)/flow/top/final_prepare.tcl
if {![file exists $::env(RCX_RULES)]} { fail "no extraction rules $::env(RCX_RULES)" }
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_OUT_SPEF)
puts "extract: wrote [file tail $::env(ECO_OUT_SPEF)]"

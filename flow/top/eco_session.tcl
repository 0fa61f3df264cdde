# ============================================================================
# eco_session.tcl : one mode and corner of the routed top, with its wires
# ============================================================================
# Sourced by the routed-top ECO sessions (eco_check.tcl, eco_hold_need.tcl)
# with source, mode, corner and spef set. One session per mode and corner,
# since cfg_clk is generated from core_clk and two corners in one session
# mix its latency. The caller defines fail.

if {$mode ni {func shift}} { fail "ECO_MODE is '$mode', not func or shift" }
if {$corner ni {slow typical fast}} { fail "ECO_CORNER is '$corner', not slow, typical or fast" }

# The typical corner's partition view lies beside the slow one
set port_slow [lsearch -inline $::env(SLOW_LIB_FILES) *sarod_port_slow.lib]
if {$port_slow eq ""} { fail "no partition view in SLOW_LIB_FILES" }
set port_typical [file join [file dirname $port_slow] sarod_port_typical.lib]
dict set libs slow    $::env(SLOW_LIB_FILES)
dict set libs fast    $::env(FAST_LIB_FILES)
dict set libs typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) $port_typical]
foreach lib [dict get $libs $corner] {
  if {![file exists $lib]} { fail "no library $lib" }
  read_liberty $lib
}

read_db $source
source $::env(SAROD_ROOT)/flow/top/final_prepare.tcl
if {![file exists $spef]} { fail "no extracted parasitics $spef" }
read_spef $spef
# The wires are read before the constraints, as sign-off reads them: the
# port budgets count from the register nearest the clock's mean arrival
# (at_mean_arrival), which the SDC picks when it is read. Read first, the
# constraints picked it on arrivals without wires, a register 6.8 ps
# earlier at FF than sign-off's on run top-eco-4, so the input paths read
# that much better here than in sign-off.
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $corner
read_sdc $::env(SAROD_ROOT)/constraints/sarod_ckpt_$mode.sdc
unset ::env(SIGNOFF_ROLE)
foreach label [lsort [array names ::clock_arrival::chosen]] {
  puts "eco_session: port budgets of [lindex [split $label ,] 0] count from [lindex [split $label ,] 1]"
}
if {$mode eq "shift"} {
  # OpenSTA passes no rising edge through an ICG whose SE is held at 1.
  # Sign-off times the cfg_clk registers behind it, so SE is left unknown.
  set_logic_dc [get_pins -of [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
}

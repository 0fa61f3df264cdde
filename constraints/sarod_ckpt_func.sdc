# ============================================================================
# sarod_ckpt_func.sdc : functional mode constraints, top level
# ============================================================================
# Units are ps and fF. The flow reads this file through sarod_ckpt_flow.sdc,
# which sets sarod_scan_free so that the scan controls stay untied.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk and cfg_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 888 [get_ports core_clk]

set cfg_gate {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICGx*_ASAP7_75t_R" *] {
  if {[string match "u_clkdiv*" [get_full_name $cell]]} {
    lappend cfg_gate [get_full_name $cell]
  }
}
if {[llength $cfg_gate] != 1} {
  error "expected one clock gate in u_clkdiv, found [llength $cfg_gate]"
}

# cfg_clk is core_clk divided by two at the divider's clock gate, so it is
# defined on that inner pin and paths to and from core_clk stay timed
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins [lindex $cfg_gate 0]/GCLK]

# ----------------------------------------------------------------------------
# rx_clk0 to rx_clk3
# ----------------------------------------------------------------------------
foreach n {0 1 2 3} {
  create_clock -name rx_clk$n -period 999.7 [get_ports rx_clk$n]
}

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so its cells get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
if {![info exists ::sarod_scan_free]} {
  # Functional mode holds scan shift and test mode off
  set_case_analysis 0 [get_ports {scan_enable test_mode}]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Link ports, south edge
# ----------------------------------------------------------------------------
set core [at_mean_arrival core_clk]

foreach n {0 1 2 3} {
  set rx [at_mean_arrival rx_clk$n]
  set_input_delay {*}$rx -max 400 [get_ports "rx${n}_flit* rx${n}_type*"]
  set_input_delay {*}$rx -min 0   [get_ports "rx${n}_flit* rx${n}_type*"]

  set_input_delay  {*}$core -max 400 [get_ports tx${n}_ready]
  set_input_delay  {*}$core -min 0   [get_ports tx${n}_ready]
  set_output_delay {*}$core -max 355 [get_ports "tx${n}_flit* tx${n}_type*"]
  set_output_delay {*}$core -min 0   [get_ports "tx${n}_flit* tx${n}_type*"]
}

# ----------------------------------------------------------------------------
# Fabric streams, north edge
# ----------------------------------------------------------------------------
set fabric_in  [get_ports -filter "direction == input"  fabric*]
set fabric_out [get_ports -filter "direction == output" fabric*]
set_input_delay  {*}$core -max 445 $fabric_in
set_input_delay  {*}$core -min 0   $fabric_in
set_output_delay {*}$core -max 445 $fabric_out
set_output_delay {*}$core -min 0   $fabric_out

# ----------------------------------------------------------------------------
# Checkpoint, freeze and phase ports, west edge
# ----------------------------------------------------------------------------
set west_in  [get_ports {ckpt_start ckpt_epoch* ckpt_resume freeze_ack* scan_enable test_mode}]
set west_out [get_ports {ckpt_done ckpt_busy ckpt_incomplete freeze_req*}]
set_input_delay  {*}$core -max 485 $west_in
set_input_delay  {*}$core -min 0   $west_in
set_output_delay {*}$core -max 485 $west_out
set_output_delay {*}$core -min 0   $west_out

# cfg_phase is cfg_clk's phase at the boundary, a core_clk register that
# the chip's AXI master samples at the next rising core_clk edge, every
# edge, so it takes the west edge's core_clk budget
set_output_delay {*}$core -max 485 [get_ports cfg_phase]
set_output_delay {*}$core -min 0   [get_ports cfg_phase]

# ----------------------------------------------------------------------------
# AXI4-Lite on cfg_clk, west edge
# ----------------------------------------------------------------------------
set cfg [at_mean_arrival cfg_clk]
set axi_in  [get_ports -filter "direction == input"  axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$cfg -max 800 $axi_in
set_input_delay  {*}$cfg -min 0   $axi_in
set_output_delay {*}$cfg -max 800 $axi_out
set_output_delay {*}$cfg -min 0   $axi_out

# ----------------------------------------------------------------------------
# Scan ports, west edge, each on the clock of its chain
# ----------------------------------------------------------------------------
# Chains 2N and 2N+1 are port N's core_clk and rx_clkN chains, 8 and 9 the
# top's core_clk chains and 10 its cfg_clk chain
for {set chain 0} {$chain < 11} {incr chain} {
  if {$chain == 10} {
    set scan_clock $cfg
  } elseif {$chain < 8 && $chain % 2} {
    set scan_clock [at_mean_arrival rx_clk[expr {$chain / 2}]]
  } else {
    set scan_clock $core
  }
  set_input_delay  {*}$scan_clock -max 485 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$scan_clock -min 0   [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$scan_clock -max 485 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$scan_clock -min 0   [get_ports "scan_out\[$chain\]"]
}

if {![info exists ::sarod_scan_free]} {
  # With scan_enable held at 0 every scan flop takes its D input, so no
  # register captures a scan input in this mode. Each scan_in port reaches
  # only SI pins of scan flops whose SE pin is at 0 here, which the scan
  # input check proves on the final netlists of both levels
  # (scripts/scan_inputs.tcl, make scan-inputs), so the ports' setup paths
  # are false in functional mode. Their hold checks stay, as for every clocked
  # port, and shift times the chains at 200 MHz.
  set_false_path -setup -from [get_ports scan_in*]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set resets [get_ports rst_*]

# Resets assert asynchronously and are released through synchronizers, so
# each path is bounded to one core_clk period instead of a clock relation
set_max_delay 888 -ignore_clock_latency -from $resets
# A reset has no hold relation to any clock
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# Crossings between rx_clkN and core_clk
# ----------------------------------------------------------------------------
# These paths lie inside the partitions. The top is timed with their
# abstracts, where they do not appear, so the bounds apply only in a flat
# session, where each partition is a hierarchical instance.
foreach n {0 1 2 3} {
  if {![get_property [get_cells u_port$n] is_hierarchical]} continue
  # rx_clkN is asynchronous to core_clk, and the crossing buffer's Gray
  # pointers need only a bound of one core_clk period
  set_max_delay 888 -ignore_clock_latency -from [get_clocks rx_clk$n] -to [get_clocks core_clk]
  # The read pointer returns to rx_clkN under the same bound
  set_max_delay 888 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$n]
  # Asynchronous clocks have no hold relation
  set_false_path -hold -from [get_clocks rx_clk$n] -to [get_clocks core_clk]
  # Asynchronous clocks have no hold relation
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$n]
}

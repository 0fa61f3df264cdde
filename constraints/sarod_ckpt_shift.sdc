# ============================================================================
# sarod_ckpt_shift.sdc : scan shift mode constraints, top level
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------
# One test clock drives core_clk and every rx_clk in shift, so the five
# ports carry one clock
create_clock -name scan_clk -period 5000 \
  [get_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}]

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
# Shift mode holds scan shift and test mode on
set_case_analysis 1 [get_ports {scan_enable test_mode}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Every port at 200 MHz
# ----------------------------------------------------------------------------
set scan [at_mean_arrival scan_clk]
set clock_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
set data_in {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_in $port
  }
}
set_input_delay  {*}$scan -max 1000 $data_in
set_input_delay  {*}$scan -min 0    $data_in
set_output_delay {*}$scan -max 1000 [all_outputs]
set_output_delay {*}$scan -min 0    [all_outputs]

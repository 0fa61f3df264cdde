# Scan input check cases: one clock, scan_enable held at 0 as in the top's
# functional mode
create_clock -name clk -period 888 [get_ports clk]
set_case_analysis 0 [get_ports scan_enable]

# compute clock, 1.125 GHz
create_clock -name clk -period 888.889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock, 400 MHz
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Functional mode holds scan_en low, so the scan flops capture their data inputs and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

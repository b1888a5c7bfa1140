# Functional mode

# Core clock, 1.0625 GHz
set core_period 941
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock, 400 MHz
set fabric_period 2500
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Scan enable
# Hold scan_en low, because the functional mode never shifts: the scan flops select D and the clock gates follow
# their functional enable. The shift mode times scan_en as an input.
set_case_analysis 0 [get_ports scan_en]

# Scan port budgets
# Time the scan ports like the functional ports of their chain's clock, so that the first and last flop of each
# chain stay constrained in this mode too.
set scan_input_delay(clk) 375
set scan_output_delay(clk) 330
set scan_input_delay(hclk) 1200
set scan_output_delay(hclk) 1200

source [file join [file dirname [info script]] cfr_interface.sdc]

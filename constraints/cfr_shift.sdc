# Scan shift mode

# Core clock at the shift rate
set core_period 10000
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock at the shift rate
set fabric_period 10000
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Scan port budgets
# The tester drives and strobes the scan ports within a fifth of the shift period.
set scan_input_delay(clk) 2000
set scan_output_delay(clk) 2000
set scan_input_delay(hclk) 2000
set scan_output_delay(hclk) 2000

source [file join [file dirname [info script]] cfr_interface.sdc]

# Scan enable
# scan_en falls at the end of shift and must reach every scan flop and clock gate test enable on both clocks
# within one cycle, so it is a timed input here.
set_input_delay {*}$core_arrival -max $scan_input_delay(clk) [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_arrival -max $scan_input_delay(hclk) -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_arrival -min 0 -add_delay [get_ports scan_en]

# Time scan_en against each register's own clock
# Its arrival on the other clock would fall under the clock-to-clock bounds of the crossings and take in every scan
# flop and clock gate of that clock.
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]

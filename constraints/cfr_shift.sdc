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

# Bound scan_en's arrival on the other clock
# Each scan flop and clock gate is timed against the arrival on its own clock above. The arrival on the other clock
# is a crossing and must keep a bound, which these give on the test enable pins. Every clock gate is on clk.
set core_enables [concat [get_pins -of_objects $core_registers -filter "name == SE"] \
  [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]]
set fabric_enables [get_pins -of_objects $fabric_registers -filter "name == SE"]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $fabric_enables $core_period
set_false_path -hold -from [get_clocks clk] -to $fabric_enables
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to $core_enables $core_period
set_false_path -hold -from [get_clocks hclk] -to $core_enables

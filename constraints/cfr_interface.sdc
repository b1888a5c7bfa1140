# Ports, derates and crossings of both modes

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [get_ports m_axis_*]
set_load 10 [get_ports -filter "direction == output" ahb_*]
set_load 10 [get_ports scan_out*]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM macros
# The SRAM Liberty views are typical only, so their delays carry twice the cells' derate.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Clock arrival for port budgets
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set fabric_arrival [at_mean_arrival hclk]

# Input stream
set_input_delay {*}$core_arrival -max 375 [get_ports s_axis_*]
set_input_delay {*}$core_arrival -min 0 [get_ports s_axis_*]

# Output stream
set_output_delay {*}$core_arrival -max 330 [get_ports m_axis_*]
set_output_delay {*}$core_arrival -min 0 [get_ports m_axis_*]

# AHB-Lite
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_arrival -max 1200 $ahb_inputs
set_input_delay {*}$fabric_arrival -min 0 $ahb_inputs
set_output_delay {*}$fabric_arrival -max 1200 $ahb_outputs
set_output_delay {*}$fabric_arrival -min 0 $ahb_outputs

# Scan chains 0 to 6 on clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_arrival -max $scan_input_delay(clk) $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max $scan_output_delay(clk) $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out

# Scan chain 7 on hclk
set_input_delay {*}$fabric_arrival -max $scan_input_delay(hclk) [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_arrival -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_arrival -max $scan_output_delay(hclk) [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_arrival -min 0 [get_ports {scan_out[7]}]

# Crossings between clk and hclk
# Every crossing ends in a two-flop synchronizer or on a payload held until its request is seen, so bound it to one
# core period to keep the synchronizer's data fresh. The bounds start at the registers, so that they leave out the
# ports; scan_en, the only port timed on both clocks, has bounds of its own in shift mode.
set core_registers [all_registers -clock clk]
set fabric_registers [all_registers -clock hclk]
set_max_delay -ignore_clock_latency -from $core_registers -to [get_clocks hclk] $core_period
# Bound the crossings into the core domain alike.
set_max_delay -ignore_clock_latency -from $fabric_registers -to [get_clocks clk] $core_period
# Drop hold on the crossings, because the two clocks have no fixed phase.
set_false_path -hold -from $core_registers -to [get_clocks hclk]
# Drop hold on the crossings into the core domain alike.
set_false_path -hold -from $fabric_registers -to [get_clocks clk]

# Core reset
# Give rst_n a nominal arrival at the clock edge so that the timer counts its synchronizer as constrained; the
# bound below is what times it.
set_input_delay {*}$core_arrival 0 [get_ports rst_n]
# rst_n is asynchronous and only reaches the reset synchronizer's first flop, so bound it to one core period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# Drop hold on rst_n, which has no clock to hold against.
set_false_path -hold -from [get_ports rst_n]

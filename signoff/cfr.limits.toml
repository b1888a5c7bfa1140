# rudderfish-cfr limits

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells, twice the planned 50,000
cells = 100000

[limits]
ir_drop_pct = 3

# Signal routing on M1 to M7
[routing]
top_layer = "M7"

# SRAM power for static IR drop
[power]
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

# Core clock, 1.0625 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# Fabric clock, 400 MHz
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift, 100 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Input stream from the abutting band combiner
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

# Output stream to the predistorter
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.33]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

# AHB-Lite, bridge across the die
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# One output sample per accepted input sample, in the workload's steady state
[[goal]]
figure = "bench_throughput_ppm"
min = 1000000

# Workload at the radio's rate, 983.04 Msps on a 1062.5 MHz clock
[[goal]]
figure = "bench_input_duty_ppm"
min = 925000

# Input to output, in valid samples, over every run
[[goal]]
figure = "bench_max_latency_samples"
max = 208

# Latency is constant: every run that prints it gives the same figure
[[goal]]
figure = "latency_spread_samples"
value = "bench_max_latency_samples - bench_min_latency_samples"
max = 0

# Outline, fixed at RTL freeze: a 4:1 rectangle, long side east-west, from 52% starting utilization of the
# frozen netlist's cells and macros
[[goal]]
figure = "die_width_um"
min = 280.79
max = 280.81

[[goal]]
figure = "die_height_um"
min = 70.19
max = 70.21

[[goal]]
figure = "die_area_um2"
min = 19712.0
max = 19712.3

# rudderfish-cfr sign-off

include = "signoff/cfr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cfr/1_synth.v"
odb = "build/cfr/6_final.odb"
gds = "build/cfr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cfr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfr_shift.sdc"]

# Port budgets that the specification leaves to the block
# Clocks and the core reset come from the same drivers as the other pins.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "hclk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

# Scan ports in functional mode are held to the stream budgets of their clock.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.33]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan shift keeps the functional budgets on the functional pins.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 0.33]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan pins in shift, from the tester at 100 MHz
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Macros with the project's own behavioural models
[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the physical flow"

# Activity for power
[power]
workload = "test=workload"

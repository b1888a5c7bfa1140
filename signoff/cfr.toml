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

# rudderfish-cfr sign-off

include = "signoff/cfr.limits.toml"
design = "design.json"
patience = 4

# The build folder and the final database's stem; make signoff builds into build/cfr, and -D build=FOLDER
# judges another build, -D final=7_eco the database after the timing ECO.
[vars]
build = "build/cfr"
final = "6_final"

[files]
synth = "$build/1_synth.v"
odb = "$build/$final.odb"
gds = "$build/$final.gds"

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

# Netlist structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike and IDLE and BUSY alike, so only ahb_htrans[1] is read (Interface, AHB slave)"

# Clock-domain crossings
# Register accesses cross by a four-phase handshake (Specification, Handshake across resets).
[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.request"]
reason = "access request level from the bus clock, held until the acknowledge is seen; two flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.quiet"]
reason = "quiet level from the bus clock (no request can come while ready is seen low); two flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.ready", "u_handshake.acknowledge", "u_handshake.engaged"]
reason = "ready, acknowledge and engaged levels from clk; two flops on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.payload_write", "u_handshake.payload_addr", "u_handshake.payload_wdata"]
reason = "payload loaded with the request and held until the core has seen the request fall; clk captures it on take, which follows the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.held_error", "u_handshake.held_rdata"]
reason = "response held from the core's done until the next access; hclk captures it on finish, which follows the synchronised acknowledge"

# The core reset is asserted asynchronously and leaves through a two-flop synchronizer on clk. Scan has no reset
# bypass, so shift mode sees the same structure.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1_q"]
reason = "raw core reset into the reset synchronizer, in every mode"

# Activity for power
[power]
workload = "test=workload"

# Hand-off views
# make views copies the text views of the signed-off build into views/; the netlist, SPEF and GDS are built by
# make handoff and not committed. views/latency.txt comes from the sign-off run's own report, so it is written after
# the run and not compared here.
[[rebuilt]]
committed = "views/cfr.lef"
built = "$build/handoff/cfr.lef"

[[rebuilt]]
committed = "views/cfr_*.lib"
built = "$build/handoff/cfr_*.lib"

[[rebuilt]]
committed = "views/cfr_*.sdc"
built = "$build/handoff/cfr_*.sdc"

# Faults for the own checks
# The latency faults are planted in a copy of a committed bench report, because a whole run empties
# build/signoff/cfr before this check could read the run's own report.
[[fault]]
name = "latency_over_limit"
build = "python3 tests/faults/latency_report.py over_limit tests/faults/report_bench_pass.json"
command = "python3 scripts/report_latency.py tests/faults/report_bench_pass.json --allow-uncommitted --out build/faults/latency.txt"
says = "exceeds the limit of 208"

[[fault]]
name = "latency_varies"
build = "python3 tests/faults/latency_report.py varies tests/faults/report_bench_pass.json"
command = "python3 scripts/report_latency.py tests/faults/report_bench_pass.json --allow-uncommitted --out build/faults/latency.txt"
says = "latency changes between bench runs"

[[fault]]
name = "ahb_response_no_reset"
patch = "tests/faults/ahb_response_no_reset.patch"
command = "scripts/check_reset_xprop.sh"
says = "check_reset_xprop: rtl FAIL"

# The scan shift simulation runs as make scan_sim runs it, without make, so that no stage of the flow can rerun
# in the copy.
[[fault]]
name = "scan_link_cut"
build = "FAULT_ODB=$build/$final.odb openroad -no_init -no_splash -threads 1 -exit tests/faults/scan_link.tcl"
command = "scripts/scan_shift_sim $build/$final.odb $build/reports/scan_chains.txt"
says = "is cut at"
needs = ["$build/$final.odb"]
release = true

# The floorplan check counts the sinks of each datapath register as the cloning stage does.
[[fault]]
name = "register_fanout_25"
build = "FAULT_ODB=$build/$final.odb openroad -no_init -no_splash -threads 1 -exit tests/faults/register_fanout.tcl"
command = "CHECK_BUILD_DIR=$build CHECK_ODB=$build/$final.odb openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl"
says = "FAIL register fanout"
needs = ["$build/$final.odb", "$build/2_1_floorplan.odb"]


# Hand-off views: each of the project's view checks, run through make as make signoff runs it, on a copy of the
# build with one view broken by tests/faults/break_view.py.
[[fault]]
name = "lef_m3_open"
build = "python3 tests/faults/break_view.py lef_m3_open $build/handoff"
command = "make -s check_lef_view BUILD_DIR=$build FINAL=$final"
says = "check_lef: FAIL"
needs = ["$build/handoff/cfr.lef", "$build/handoff/cfr.gds", "$build/$final.def"]
release = true

[[fault]]
name = "gds_margin_wire"
build = "python3 tests/faults/break_view.py gds_margin_wire $build/handoff"
command = "make -s check_abutment_view BUILD_DIR=$build FINAL=$final"
says = "check_abutment: FAIL"
needs = ["$build/handoff/cfr.gds", "$build/$final.def"]
release = true

[[fault]]
name = "liberty_slow_arcs"
build = "python3 tests/faults/break_view.py liberty_slow_arcs $build/handoff"
command = "make -s check_liberty_view BUILD_DIR=$build FINAL=$final"
says = "check_liberty_flat: FAIL"
needs = ["$build/handoff/cfr.v", "$build/handoff/cfr_ss.lib", "$build/handoff/cfr_ff.lib",
         "$build/handoff/cfr_ss.spef", "$build/handoff/cfr_ff.spef"]
release = true

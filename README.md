# rudderfish-cfr

`cfr` is a two-stage crest factor reduction engine for one transmit path of a 5G radio unit. It takes 32-bit complex
samples (16-bit I and Q) from the band combiner as an AXI4-Stream with no backpressure, cancels peaks above two
programmed thresholds with scaled 256-tap (coarse) and 64-tap (fine) pulses, and passes the result to the
predistorter a constant number of valid samples later. An AHB-Lite slave on the fabric clock holds the thresholds,
bypass and counters, and loads the pulse tables while the path is in bypass. The block is a flat ASAP7 hard macro
for 1.0625 GHz (941 ps) at the SS corner, with two fine allocators and six SRAMs.

<img src="runs/pictures/18-bands-af80ea3.png" alt="Signed-off cfr block: cells by unit band, SRAMs, pins and straps" width="600">

The signed-off database of runs 18, 19 and 20 (RTL af80ea3; runs 19 and 20 rebuilt run 18's database and this
picture byte for byte): standard cells coloured by the unit band that placed them, the six SRAMs labelled on the
south edge, the pins on the west and east edges, and the M7 supply straps faint. `runs/pictures/` also holds run
12's routed layout (M2 to M7 of the GDS) and wire density map, from the routed block before the ECO, which runs 16,
19 and 20 rebuilt byte for byte, and the pictures of earlier runs.

The block is **signed off at release 1.2** (commit 7eb6011, RTL af80ea3), which keeps 6 ps of hold margin inside
the block for the front-end top. Run 20, one `make signoff` with the release bars from a clean checkout of 7eb6011
into an empty folder, built every stage, the ECO and the hand-off views, and ended SIGNOFF PASS with the committed
views rebuilt, the faults of the project's own checks and the record check applied; the project's own checks passed
and the make ended with status 0 (`runs/20-release-1.2-one-make-signoff.rst`).

## Targets and results

Figures come from the run and commit named in each row; `runs/runs.rst` has the records. Run 20 is one `make
signoff` from a clean checkout of 7eb6011 into an empty folder: the flow, the sign-off run and the own checks.
`runs/signoff.csv` holds the figures of a whole sign-off run of run 18's database, which runs 19 and 20 built again
byte for byte. Open items stand in `signoff/pending`; targets that `signoff` does not measure are listed here.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock, setup at SS | 941 ps | +14.9 ps (func SS), +263.1 ps (TT), +368.7 ps (FF) | run 20, 7eb6011 | met |
| Scan shift, setup | 10 ns on both clocks | +5,416.7 ps (shift SS) | run 20, 7eb6011 | met |
| Hold, func | 0 ps or more at SS, TT and FF | +16.8 ps / +9.5 ps / +5.2 ps (the ECO repairs to 6 ps before its full reroute) | run 20, 7eb6011 | met |
| Hold, shift | 0 ps or more at SS, TT and FF | +16.8 ps / +9.5 ps / +5.2 ps | run 20, 7eb6011 | met |
| Slew, capacitance, port buffers | Liberty and SDC limits | no pin over (worst slew 276.8 ps of 320 at SS); a buffer at every switching port | run 20, 7eb6011 | met |
| Global route | no overflow | 0 | run 20, 7eb6011 | met |
| Routing, DRC, LVS | clean | 0 router markers, 0 deck violations (258 rules on 47 of 232 windows), LVS traced clean (the kit has no LVS deck) | run 20, 7eb6011 | met |
| Static IR drop | at most 3% per rail | 1.32% (9.21 mV) | run 20, 7eb6011 | met |
| Power on the workload | reported | 46.25 mW at TT, of it 32.46 mW in the SRAMs; leakage 0.92 mW | run 20, 7eb6011 | reported |
| SRAM read paths at SS (DR-11) | at least 90 ps of slack | +506.4 ps or more (`make sram_report`, run by run 20's own checks) | run 20, 7eb6011 | met |
| Hold at the SRAM inputs (DR-14) | met at FF | +10.5 ps or more, worst of SS and FF (`make sram_report`, run by run 20's own checks); sign-off hold met at FF | run 20, 7eb6011 | met |
| Clock tree | sign-off clock checks | clk latency 335 ps, skew 57 ps, slew 31.8 ps, port skew 26 ps in func and 32 ps in shift (SS) | run 20, 7eb6011 | met |
| Outline | 4:1, long side east-west | die 280.80 x 70.20 um (locked goals: within their band) | run 20, 7eb6011 | met, frozen |
| Starting utilization of the core | 52% | 51.9% | run 20, 7eb6011 | met |
| Placed utilization of the core | at most 75% (flow ceiling) | 61.2% (sign-off placement check of the ECO database) | run 20, 7eb6011 | met |
| Pins | west and east edges only | 177 pins, 0 off their edge or layer; no signal shape within the 1.08 um margins of the long edges | run 20, 7eb6011 | met |
| Signal layers | M1 to M7 | routed on M2 to M7; sign-off routing passes with M7 as top layer | run 20, 7eb6011 | met |
| SLVT share | at most 28% of cells | 1.3% (833 of 62,329) after placement repair | run 20, 7eb6011 | met |
| Datapath register fanout after placement | at most 24 sinks | 24 (404 registers cloned into 621 copies) | run 20, 7eb6011 | met |
| Scan | eight chains, seven on clk, one on hclk | 6,946 flops: 976 or 977 on each clk chain, 110 on hclk; shift simulation of the final netlist passes | run 20, 7eb6011 | met |
| Latency | at most 208 valid samples, constant | 206 in every bench run, spread 0 (`scripts/report_latency.py`, `views/latency.txt`) | run 20, 7eb6011 | met |
| Throughput | 1,000,000 ppm | 1,000,000 ppm | run 20, 7eb6011 | met |
| Input duty of the workload | at least 925,000 ppm | 925,074 ppm | run 20, 7eb6011 | met |
| Gate-level simulation | every run, random starts | 24 of 24 (synthesized and final netlists, three random starts and all ones) | run 20, 7eb6011 | met |
| Equivalence, RTL comparison, crossings, structure | pass | pass (86 crossings) | run 20, 7eb6011 | met |
| Cells | about 56,000 (Specification, Design); ceiling 100,000 | 60,150 synthesized (FINE_ALLOCATORS = 2), 7.4% over 56,000; the interpolator and the fine detector hold 23,381 of them (14,719 + 8,662), against about 19,800 in the unit table, which predates the interpolator's pipelining (run 02) | run 20, 7eb6011; units from run 11 | over the plan by 7.4%, within the ceiling |
| Mutants | sign-off bars | 90% of 30, 100% of 20 | run 20, 7eb6011 | met |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | run 20, 7eb6011 | met |

The block has one level, so flat timing across a hierarchy does not apply to it.

## RTL freeze and outline

The RTL was frozen at commit 1d03ecd. It changed once since, at commit af80ea3, for the failing bench run
``reset_handshake`` (Design review, DR-20 and DR-21). An RTL change needs a reason from a report, a review or a
failing test, written in its commit.

The die outline is 280.80 x 70.20 um (4:1, long side east-west), with a core of 278.64 x 68.04 um (252 rows) at a
1.08 um margin, from 51.8% starting utilization of the frozen netlist: 7,900.0 um² of cells and 1,919.5 um² of
macros, 59,962 cells (run 09; Specification, Core and die). The outline is written into the floorplan settings
(`DIE_AREA`, `CORE_AREA`) and into the locked limits; the floorplan stage still derives it from the netlist's area
and prints both. The netlist of af80ea3 (60,150 cells, 7,926.0 um² of cells) fills 51.9% of the same core (run 11).

## Known weaknesses

Found by the runs or by reading them, and not changed:

* The SRAM Liberty views are typical only, so every path through an SRAM is an estimate at SS and FF; the read
  paths keep over 500 ps of slack for that reason (DR-11).
* The sign-off DRC deck ran on 47 of the die's 232 windows in runs 08 to 19, as the check samples them.
* The testbench starts every register at 0. `scripts/check_random_start.sh` (in CI) runs three bench runs on the
  RTL from two random starts and from all ones; the all-ones start alone does not catch DR-18's fault.
* The floorplan check's failing test breaks the settings on a placed database, where the chains are not yet
  stitched; its chain tracing through buffers was seen to fail only on run 09's database before commit 5cc019c.
* ABC's delay target has no effect on this netlist, and the interpolator's adders stay ripple-like; they are the
  tightest functional paths.
* The register handshake's waits after a reset are sized for the nominal clock ratio (2.5 ns against 941 ps), so
  every `hclk` cycle must last from two to four `clk` periods (Integration notes, Clocks). From 6.5 `clk` periods
  per `hclk` cycle, a second core reset during the recovery from a first let a write be performed and still end
  with ERROR (run 21).
* The ECO routes the whole block again after its changes (`ECO_ROUTE=full`), which took 1 h 04 min of the ECO's
  1 h 13 min in run 17. Its incremental mode stopped on a pin without access points (DRT-1231) in its third pass
  on run 11's database, and its switch from there to the full reroute has not run since run 11.
* The hold margin of 6 ps inside the block rests on the sign-off tool's notes for this kit, not on a measurement
  here: the block's flat check has no top clock tree and reads hold inside two instances the same as the block
  alone (+5.4 against +5.2 ps at FF, run 18). The ECO times its repair before the full reroute, which leaves +5.2
  ps at FF, not 6.
* The check of the Liberty views against flat timing leaves the top's clock nets without wire parasitics, and its
  port figures hold for the constraints' drivers and derates only.
* Before commit bffaaad the Makefile marked every file intermediate (an empty `.SECONDARY`), so a target added to a
  built tree could run earlier stages again without a change of content. Releases 1.0 and 1.1 have that rule;
  release 1.2 does not, and built the same block as 1.1 from an empty folder (run 20).

## Release 1.2

Release 1.2 is commit 7eb6011, RTL af80ea3, signed off by run 20: one `make signoff THREADS=8
SIGNOFF_FLAGS=--release` in a clean checkout of 7eb6011 into an empty build folder, with no step by hand, which ran
every stage, the ECO, the hand-off views, the whole sign-off run and the own checks. The sign-off run ended SIGNOFF
PASS with the release bars, the rebuilt views, the faults of the project's own checks and the record check applied;
the own checks passed and the make ended with status 0 (`runs/20-release-1.2-one-make-signoff.rst`). Its block,
views and figures are those of release 1.1, byte for byte. It differs from 1.1 in the build rules
(`.NOTINTERMEDIATE` in place of an empty `.SECONDARY`), the content-records test in CI, and the SRAM and clock
insertion reports, which the own checks of `make signoff` now run.

Hand-off views of run 18, in `views/`, which runs 19 and 20 rebuilt byte for byte: the LEF abstract `cfr.lef`, the
Liberty views `cfr_ss.lib`, `cfr_tt.lib` and `cfr_ff.lib`, the constraints `cfr_func.sdc` and `cfr_shift.sdc`, and
the measured latency `latency.txt` (206 valid samples, run 20, commit 7eb6011). `make handoff` builds the sign-off
netlist (`build/cfr/handoff/cfr.v`, 9.3 MB), the SPEF of each corner (97 MB each) and the GDS (97 MB), which are not
committed; the sign-off run of the same build judged that GDS (DRC deck, LVS trace) and those parasitics (timing,
slew, capacitance). The integration notes give the top what it needs.

Commits after 7eb6011 leave the RTL, the constraints, the flow stages and the sign-off configuration as they are:
they record run 20, add the interface probes to CI (`make ci_probes`) and
correct the Interface, the Specification and the integration notes where run 21 or a reading of the RTL showed them
wrong or silent (wait states, setting BYPASS while samples flow, the start of a core reset, the fabric's quiet
level, the clock ratio, other values of `FINE_ALLOCATORS`).

Open at the release: nothing in `signoff/pending`. The known weaknesses above stand, among them the hold margin,
which rests on the tool's notes, the SRAM timing, which rests on typical-only views, and the DRC deck's sample of
47 of 232 windows.

## Release 1.1

Release 1.1 is commit 7246fab, RTL af80ea3, signed off by run 19: one `make signoff THREADS=8
SIGNOFF_FLAGS=--release` in a clean checkout of 7246fab into an empty build folder, with no step by hand, which ran
every stage, the ECO and the hand-off views and ended SIGNOFF PASS with the release bars, the rebuilt views, the
faults of the project's own checks and the record check applied (`runs/19-release-1.1-one-make-signoff.rst`). Its
design differs from release 1.0 (a7266d3, run 16) in the timing ECO only, which now keeps 6 ps of hold margin inside
the block and routes the whole block again: 23 hold buffers, worst internal hold +5.2 ps at FF against +2.2 ps, setup
+14.9 ps at SS against +14.0 ps. Run 18 had signed off the same database, built by run 17 from run 16's routed
block, with the release bars (`runs/18-hold-margin-views-signoff.rst`). Its views are those of release 1.2.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | formats, processing rules, resets, latency budget, clocking, floorplan and derived sizes |
| doc/interface.rst | ports, stream and AHB-Lite behaviour, register map, every case where requests meet |
| doc/integration.rst | pins, clocks, resets, latency and views for the front-end top |
| doc/design_review.rst | review findings, their fixes and the runs that cover them |
| runs/runs.rst | table of runs, with a record of each run that decided something |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self test, checks that the committed cases are what `model/gen_cases.py` writes, checks the
Makefile's content records (`scripts/check_content_records.sh`: a later date with the same content reruns no stage,
new content or a new setting reruns it, and a stage added to a built one runs alone), also on two broken copies of
the Makefile, runs
`signoff run signoff/cfr.toml --only lock,design,bench,coverage,mutants`, runs the four-state reset check
(`scripts/check_reset_xprop.sh`) and the testbench on the RTL from two random starts and from all ones
(`scripts/check_random_start.sh`), each also on a deliberately broken copy of the RTL, runs the interface probes
on the RTL (`scripts/probe_interface.sh`: wait states, the access after setting BYPASS, and writes across two close
core resets over the ratio of the clocks), also on three broken copies of the RTL, takes the design through
global and detailed placement, checks the placed database for unconstrained endpoints, constraints that match
nothing, illegal macros and unconnected supplies (`scripts/check_placed.sh`, also shown to fail on broken inputs),
runs `signoff run --early` on it and holds it to the floorplan and scan targets with `scripts/check_floorplan.tcl`,
also shown to fail on a broken copy of the settings. On a clean clone it took 12 minutes at 279a487 on the host of
runs 16 to 20, with nothing else running (28 minutes at f836d1c on the host of runs 14 and 15).

Other targets: `make synth`, `make place` (through detailed placement, cloning and repair), `make route` (scan
stitching, clock tree, global and detailed routing, fill, final stage, GDS, wire density map and layout picture),
`make eco` (the scripted timing ECO on the routed database, which writes `7_eco.*`), `make sram_report` and `make
insertion_report` (SRAM read paths and input hold, and clock insertion delay at each corner, of the ECO database),
`make handoff` (Liberty and SPEF one corner a session, LEF, netlist, SDC of both modes and GDS, from the ECO
database), `make image_final` (the picture above), `make views` (copies the text views into `views/`) and `make
signoff` (every stage to the ECO database and the views, then the whole sign-off run on it,
`scripts/report_latency.py` and the project's own checks: the four-state reset check, the scan shift simulation of
every chain, the scan enable timing check, the checks of the hand-off views, the two reports above and the
floorplan check of the final database). From a clean checkout into an empty folder, on 8 threads, with nothing
else running, run 20 reached the routed block in 1 h 23 min (47 minutes of it in detailed routing), the ECO
database in 1 h 06 min more (57 minutes of it in the full reroute), the hand-off views in 5 minutes more, the end of
the sign-off run in 29 minutes more and the end of the own checks in 15 minutes more: 3 h 18 min in all.
`make signoff SIGNOFF_FLAGS=--release` gives the sign-off run the release bars. A stage reruns only when
the content of one of its inputs or settings changes. Build outputs go to `build/`, which may be a link to a scratch
disk.

Tools the project needs, all on the PATH: `signoff` (the sign-off command; only its SIGNOFF PASS signs the block
off), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make.
The ASAP7 platform is read at run time from `$FLOW_HOME/platforms/asap7`; none of its files are in the repository.

## Layout of the repository

| Path | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `cfr` |
| macros/ | behavioural models of the three SRAM macros, from their Liberty pins |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated stimulus and expected outputs (generated by `model/gen_cases.py`) |
| tb/ | self-checking testbench |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, and their settings |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | run table, run records, layout pictures and report excerpts |

# rudderfish-cfr

`cfr` is a two-stage crest factor reduction engine for one transmit path of a 5G radio unit. It takes 32-bit complex
samples (16-bit I and Q) from the band combiner as an AXI4-Stream with no backpressure, cancels peaks above two
programmed thresholds with scaled 256-tap (coarse) and 64-tap (fine) pulses, and passes the result to the
predistorter a constant number of valid samples later. An AHB-Lite slave on the fabric clock holds the thresholds,
bypass and counters, and loads the pulse tables while the path is in bypass. The block is a flat ASAP7 hard macro
for 1.0625 GHz (941 ps) at the SS corner, with two fine allocators and six SRAMs.

<img src="runs/pictures/12-bands-af80ea3.png" alt="Signed-off cfr block: cells by unit band, SRAMs, pins and straps" width="600">

The signed-off database of runs 12, 14 and 16 (RTL af80ea3; runs 14 and 16 rebuilt run 12's database and this
picture byte for byte): standard cells coloured by the unit band that placed them, the six SRAMs labelled on the south edge, the pins
on the west and east edges, and the M7 supply straps faint. `runs/pictures/` also holds run 12's routed layout (M2
to M7 of the GDS) and wire density map, and the pictures of earlier runs.

The block is **signed off at release 1.0** (commit a7266d3, RTL af80ea3). Run 16, one `make signoff` with the
release bars from a clean checkout of a7266d3 into an empty folder, built every stage, the ECO and the hand-off
views, and ended SIGNOFF PASS with the committed views rebuilt, the faults of the project's own checks and the
record check applied; the project's own checks passed and the make ended with status 0
(`runs/16-release-one-make-signoff.rst`). Its database, pictures and views equal run 12's and run 14's byte for
byte.

## Targets and results

Figures come from the run and commit named in each row; `runs/runs.rst` has the records. Run 16 is one `make
signoff` from a clean checkout of a7266d3 into an empty folder: the flow, the sign-off run and the own checks.
`runs/signoff.csv` holds the figures of a whole sign-off run of run 12's build, which runs 13, 15 and 16 repeated
within the record check's 2% (run 16 to the digits recorded there). Open items
stand in `signoff/pending`; targets that `signoff` does not measure are listed here.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock, setup at SS | 941 ps | +14.0 ps (func SS), +263.1 ps (TT), +368.9 ps (FF) | run 16, a7266d3 | met |
| Scan shift, setup | 10 ns on both clocks | +5,406.3 ps (shift SS) | run 16, a7266d3 | met |
| Hold, func | 0 ps or more at SS, TT and FF | +14.9 ps / +7.7 ps / +2.2 ps | run 16, a7266d3 | met |
| Hold, shift | 0 ps or more at SS, TT and FF | +14.9 ps / +7.7 ps / +2.2 ps | run 16, a7266d3 | met |
| Slew, capacitance, port buffers | Liberty and SDC limits | no pin over (worst slew 278.1 ps of 320 at SS); a buffer at every switching port | run 16, a7266d3 | met |
| Global route | no overflow | 0 | run 16, a7266d3 | met |
| Routing, DRC, LVS | clean | 0 router markers, 0 deck violations (258 rules on 47 of 232 windows), LVS traced clean (the kit has no LVS deck) | run 16, a7266d3 | met |
| Static IR drop | at most 3% per rail | 1.32% (9.21 mV) | run 16, a7266d3 | met |
| Power on the workload | reported | 46.25 mW at TT, of it 32.46 mW in the SRAMs; leakage 0.92 mW | run 16, a7266d3 | reported |
| SRAM read paths at SS (DR-11) | at least 90 ps of slack | +505.7 ps or more (final stage report; the ECO changed nothing) | run 16, a7266d3 | met |
| Hold at the SRAM inputs (DR-14) | met at FF | +10.8 ps or more, worst of SS and FF (final stage report); sign-off hold met at FF | run 16, a7266d3 | met |
| Clock tree | sign-off clock checks | clk latency 335 ps, skew 55 ps, slew 32.2 ps, port skew 27 ps in func and 31 ps in shift (SS) | run 16, a7266d3 | met |
| Outline | 4:1, long side east-west | die 280.80 x 70.20 um (locked goals: within their band) | run 16, a7266d3 | met, frozen |
| Starting utilization of the core | 52% | 51.9% | run 16, a7266d3 | met |
| Placed utilization of the core | at most 75% (flow ceiling) | 61.2% (sign-off placement check of the ECO database) | run 16, a7266d3 | met |
| Pins | west and east edges only | 177 pins, 0 off their edge or layer; no signal shape within the 1.08 um margins of the long edges | run 16, a7266d3 | met |
| Signal layers | M1 to M7 | routed on M2 to M7; sign-off routing passes with M7 as top layer | run 16, a7266d3 | met |
| SLVT share | at most 28% of cells | 1.3% (833 of 62,329) after placement repair | run 16, a7266d3 | met |
| Datapath register fanout after placement | at most 24 sinks | 24 (404 registers cloned into 621 copies) | run 16, a7266d3 | met |
| Scan | eight chains, seven on clk, one on hclk | 6,946 flops: 976 or 977 on each clk chain, 110 on hclk; shift simulation of the final netlist passes | run 16, a7266d3 | met |
| Latency | at most 208 valid samples, constant | 206 in every bench run, spread 0 (`scripts/report_latency.py`, `views/latency.txt`) | run 16, a7266d3 | met |
| Throughput | 1,000,000 ppm | 1,000,000 ppm | run 16, a7266d3 | met |
| Input duty of the workload | at least 925,000 ppm | 925,074 ppm | run 16, a7266d3 | met |
| Gate-level simulation | every run, random starts | 24 of 24 (synthesized and final netlists, three random starts and all ones) | run 16, a7266d3 | met |
| Equivalence, RTL comparison, crossings, structure | pass | pass (86 crossings) | run 16, a7266d3 | met |
| Cells | about 56,000 (Specification, Design); ceiling 100,000 | 60,150 synthesized (FINE_ALLOCATORS = 2), 7.4% over 56,000; the interpolator and the fine detector hold 23,381 of them (14,719 + 8,662), against about 19,800 in the unit table, which predates the interpolator's pipelining (run 02) | run 16, a7266d3; units from run 11 | over the plan by 7.4%, within the ceiling |
| Mutants | sign-off bars | 90% of 30, 100% of 20 | run 16, a7266d3 | met |
| Coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | run 16, a7266d3 | met |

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

* No CI test covers the content records that decide whether a stage reruns (tests of the build scripts are out of
  the project's scope). The runs show both sides: run 15, a fresh clone whose files all had new dates, reran no
  stage on run 14's build, and after commit e6fa749 changed the hand-off script and the run named in the views'
  headers, only the hand-off stages ran again on that build.
* The SRAM Liberty views are typical only, so every path through an SRAM is an estimate at SS and FF; the read
  paths keep over 500 ps of slack for that reason (DR-11).
* The sign-off DRC deck ran on 47 of the die's 232 windows in runs 08 to 16, as the check samples them.
* The testbench starts every register at 0. `scripts/check_random_start.sh` (in CI) runs three bench runs on the
  RTL from two random starts and from all ones; the all-ones start alone does not catch DR-18's fault.
* The floorplan check's failing test breaks the settings on a placed database, where the chains are not yet
  stitched; its chain tracing through buffers was seen to fail only on run 09's database before commit 5cc019c.
* ABC's delay target has no effect on this netlist, and the interpolator's adders stay ripple-like; they are the
  tightest functional paths.
* The register handshake's waits after a reset were sized for the nominal clock ratio (2.5 ns against 941 ps) and
  simulated at it only.
* The ECO's incremental detailed routing stopped on a pin without access points (DRT-1231) in its third pass on run
  11's database, with and without taking up the wires around the new cells. The ECO then routes the whole block
  again from the guides (`ECO_ROUTE`). That full reroute ran to the end in run 17, on run 16's database with a 6 ps
  hold margin (23 hold buffers): 0 router and 0 deck violations, and the sign-off checks of timing, routing, DRC,
  LVS, equivalence and gate-level simulation pass on it; it took 1 h 13 min and 22.9 GB at peak. The switch from the
  incremental path to it on DRT-1231 has not run since run 11, and the ECOs of runs 12, 14 and 16 had nothing to
  change.
* The check of the Liberty views against flat timing leaves the top's clock nets without wire parasitics, and its
  port figures hold for the constraints' drivers and derates only.
* Hold inside the block is repaired to 0 ps, since the flat check measured hold inside two instances 1.6 ps better
  than the block alone in run 11 and 0.7 ps better in run 12. The block's worst internal hold at FF is +2.2 ps (run
  12); a top whose flat timing reads it worse than that would find misses inside the block.

## Release 1.0

Release 1.0 is commit a7266d3, RTL af80ea3, signed off by run 16: one `make signoff THREADS=8
SIGNOFF_FLAGS=--release` in a clean checkout of a7266d3 into an empty build folder, with no step by hand, which ran
every stage, the ECO and the hand-off views and ended SIGNOFF PASS with the release bars, the rebuilt views, the
faults of the project's own checks and the record check applied (`runs/16-release-one-make-signoff.rst`). The same
inputs had been signed off at f836d1c by run 15, a second `make signoff` on the build of run 14 after the SDC views
were made reproducible; run 13 had signed off commit 93ed781 on run 12's build before run 14 showed that its SDC
views could not be rebuilt equal.

Hand-off views of run 14, in `views/`, which run 16 rebuilt byte for byte: the LEF abstract `cfr.lef`, the Liberty
views `cfr_ss.lib`, `cfr_tt.lib` and `cfr_ff.lib`, the constraints `cfr_func.sdc` and `cfr_shift.sdc`, and the
measured latency `latency.txt` (206 valid samples, run 16, commit a7266d3). `make handoff` builds the sign-off netlist
(`build/cfr/handoff/cfr.v`, 9.3 MB), the SPEF of each corner (97 MB each) and the GDS (97 MB), which are not
committed; the sign-off run of the same build judged that GDS (DRC deck, LVS trace) and those parasitics (timing,
slew, capacitance). The integration notes give the top what it needs.

Open at the release: nothing in `signoff/pending`. The known weaknesses above stand, among them the ECO's switch to
its full reroute on DRT-1231, not run since run 11 (the full reroute itself ran to the end in run 17), the SRAM
timing, which rests on typical-only views, and the DRC deck's sample of 47 of 232 windows.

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

It runs the model's self test, checks that the committed cases are what `model/gen_cases.py` writes, runs
`signoff run signoff/cfr.toml --only lock,design,bench,coverage,mutants`, runs the four-state reset check
(`scripts/check_reset_xprop.sh`) and the testbench on the RTL from two random starts and from all ones
(`scripts/check_random_start.sh`), each also on a deliberately broken copy of the RTL, takes the design through
global and detailed placement, checks the placed database for unconstrained endpoints, constraints that match
nothing, illegal macros and unconnected supplies (`scripts/check_placed.sh`, also shown to fail on broken inputs),
runs `signoff run --early` on it and holds it to the floorplan and scan targets with `scripts/check_floorplan.tcl`,
also shown to fail on a broken copy of the settings. On a clean clone it took 15 minutes at 8e92551 on the host of
run 16 (28 minutes at f836d1c on the host of runs 14 and 15).

Other targets: `make synth`, `make place` (through detailed placement, cloning and repair), `make route` (scan
stitching, clock tree, global and detailed routing, fill, final stage, GDS, wire density map and layout picture),
`make eco` (the scripted timing ECO on the routed database, which writes `7_eco.*`), `make handoff` (Liberty and
SPEF one corner a session, LEF, netlist, SDC of both modes and GDS, from the ECO database), `make image_final` (the
picture above), `make views` (copies the text views into `views/`) and `make signoff` (every stage to the ECO
database and the views, then the whole sign-off run on it, `scripts/report_latency.py` and the project's own
checks: the four-state reset check, the scan shift simulation of every chain, the scan enable timing check, the
checks of the hand-off views and the floorplan check of the final database). From a clean checkout into an empty
folder, on 8 threads, run 16 reached the ECO database in 1 h 32 min (50 minutes of it in detailed routing), the
hand-off views in 5 minutes more, the end of the sign-off run in 26 minutes more and the end of the own checks in 12
minutes more: 2 h 14 min in all. Run 14, on another host of the same kind, took 3 h 01 min to the ECO database, 1 h
48 min of it in detailed routing, with the same results.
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

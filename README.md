# rudderfish-cfr

`cfr` is a two-stage crest factor reduction engine for one transmit path of a 5G radio unit. It takes 32-bit complex
samples (16-bit I and Q) from the band combiner as an AXI4-Stream with no backpressure, cancels peaks above two
programmed thresholds with scaled 256-tap (coarse) and 64-tap (fine) pulses, and passes the result to the
predistorter a constant number of valid samples later. An AHB-Lite slave on the fabric clock holds the thresholds,
bypass and counters, and loads the pulse tables while the path is in bypass. The block is a flat ASAP7 hard macro
for 1.0625 GHz (941 ps) at the SS corner, with two fine allocators and six SRAMs.

<img src="runs/pictures/09-routed-1d03ecd.png" alt="Routed cfr block, M2 to M7" width="600">

Routed layout of run 09 (RTL 1d03ecd), which the ECO of run 10 changed in 265 cells and 470 nets: M2 to M7 of the
GDS over the bands, the six SRAMs upright on the south edge.
`runs/pictures/` also holds the placed bands (run 05) and the routed wire density map (run 09).

The block is **not signed off at its current RTL**. The last sign-off is of RTL 1d03ecd: the whole sign-off run of
run 10 (the timing ECO on run 09's routed database) ends SIGNOFF PASS. The RTL has since changed at commit af80ea3,
which fixes the register handshake across short resets (Design review, DR-20 and DR-21). Run 11 took that RTL from
a clean checkout through detailed routing and the final stage (0 overflow, 0 router violations, +3.9 ps setup at
SS and +2.8 ps hold at FF before the ECO), and its ECO stopped in detailed routing on a pin that lost its access
points (`runs/11-handshake-fix-clean-checkout.rst`). The figures in the table below are those of runs 09 and 10 on
RTL 1d03ecd. Release 1.0 has not been made.

## Targets and results

Figures come from the run and commit named in each row; `runs/runs.rst` has the records, and `runs/signoff.csv`
the figures of the last whole sign-off run. Open items stand in `signoff/pending`; targets that `signoff` does not
measure are listed here.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock, setup at SS | 941 ps | +9.2 ps (func SS), +254.9 ps (TT), +345.6 ps (FF) | run 10, f13e677 | met |
| Scan shift, setup | 10 ns on both clocks | +5,340.9 ps (shift SS) | run 10, f13e677 | met |
| Hold, func | 0 ps or more at SS, TT and FF | +15.2 ps / +12.5 ps / +9.0 ps | run 10, f13e677 | met |
| Hold, shift | 0 ps or more at SS, TT and FF | +15.2 ps / +12.5 ps / +9.0 ps | run 10, f13e677 | met |
| Slew, capacitance, port buffers | Liberty and SDC limits | no pin over; a buffer at every switching port | run 10, f13e677 | met |
| Global route | no overflow | 0 | run 09, 43166f0 | met |
| Routing, DRC, LVS | clean | 0 router markers, 0 deck violations (47 of 232 windows), LVS traced clean (the kit has no LVS deck) | run 10, f13e677 | met |
| Static IR drop | at most 3% per rail | 1.31% (9.2 mV) | run 10, f13e677 | met |
| Power on the workload | reported | 46.4 mW, of it 32.5 mW in the SRAMs; leakage 0.94 mW | run 10, f13e677 | reported |
| SRAM read paths at SS (DR-11) | at least 90 ps of slack | +506.1 ps or more (final stage report before the ECO, which left these paths alone) | run 09, 43166f0 | met |
| Hold at the SRAM inputs (DR-14) | met at FF | +9.2 ps or more, worst of SS and FF (final stage report); sign-off hold met at FF | run 09, 43166f0; run 10, f13e677 | met |
| Clock tree | sign-off clock checks | latency 345 ps, skew 67 ps, slew 30.4 ps, port skew 46 ps | run 10, f13e677 | met |
| Outline | 4:1, long side east-west | die 280.80 x 70.20 um | run 09, 1d03ecd | met, frozen |
| Starting utilization of the core | 52% | 51.8% | run 09, 1d03ecd | met |
| Placed utilization of the core | at most 75% (flow ceiling) | 61.3% (floorplan check of the ECO database) | run 10, f13e677 | met |
| Pins | west and east edges only | 177 pins, 0 off their edge or layer | run 10, f13e677 | met |
| Signal layers | M1 to M7 | routed on M2 to M7; sign-off routing passes with M7 as top layer | run 10, f13e677 | met |
| SLVT share | at most 28% of cells | 2.4% (1,491 of 62,369) after placement repair | run 09, 1d03ecd | met |
| Datapath register fanout after placement | at most 24 sinks | 24 | run 09, 1d03ecd | met |
| Scan | eight chains, seven on clk, one on hclk | 6,941 flops: 976 or 977 on each clk chain, 105 on hclk; shift simulation of the final netlist passes | run 10, f13e677 | met |
| Latency | at most 208 valid samples, constant | 206 in every bench run (`scripts/report_latency.py`) | run 10, f13e677 | met |
| Throughput | 1,000,000 ppm | 1,000,000 ppm | run 10, f13e677 | met |
| Input duty of the workload | at least 925,000 ppm | 925,074 ppm | run 10, f13e677 | met |
| Gate-level simulation | every run, random starts | 22 of 22 (synthesized and final netlists) | run 10, f13e677 | met |
| Equivalence, RTL comparison, crossings, structure | pass | pass | run 10, f13e677 | met |
| Cells | about 56,000 (Specification, Design); ceiling 100,000 | 60,150 synthesized (FINE_ALLOCATORS = 2), 7.4% over 56,000; the interpolator and the fine detector hold 23,381 of them (14,719 + 8,662), against about 19,800 in the unit table, which predates the interpolator's pipelining (run 02) | run 12, b3006dc; units from run 11 | over the plan by 7.4%, within the ceiling |
| Mutants | sign-off bars | 90% of 30, 100% of 20 | run 10, f13e677 | met |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | run 10, f13e677 | met |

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
* The sign-off DRC deck ran on 47 of the die's 232 windows in runs 08 to 10, as the check samples them.
* The testbench starts every register at 0. `scripts/check_random_start.sh` (in CI) runs three bench runs on the
  RTL from two random starts and from all ones; the all-ones start alone does not catch DR-18's fault.
* The floorplan check's failing test breaks the settings on a placed database, where the chains are not yet
  stitched; its chain tracing through buffers was seen to fail only on run 09's database before commit 5cc019c.
* ABC's delay target has no effect on this netlist, and the interpolator's adders stay ripple-like; they are the
  tightest functional paths.
* The register handshake's waits after a reset were sized for the nominal clock ratio (2.5 ns against 941 ps) and
  simulated at it only.
* The ECO's detailed routing can stop on a pin that the ECO's legalization left without access (run 11,
  DRT-1231); the ECO must first destroy the wires of the nets on the cells beside its new cells.
* The hand-off view checks (`make check_views`) fail on views of run 11's final database: the LEF's obstructions
  cover the pins and leave strips along the long edges open, signal wires lie in the 1.08 um margins of the long
  edges, and the shift constraints view keeps the functional case analysis on `scan_en`. The output loads in the
  Liberty views are fixed in the flow but no view has been rebuilt since.
* The ECO repairs hold to 6 ps for flat timing at the top; the flat check measured hold inside two instances 1.6 ps
  better than the block alone, so the margin is not backed by this block's own figure (run 11).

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
also shown to fail on a broken copy of the settings. On a clean clone it takes about 26 minutes.

Other targets: `make synth`, `make place` (through detailed placement, cloning and repair), `make route` (scan
stitching, clock tree, global and detailed routing, fill, final stage, GDS, wire density map and layout picture),
`make eco` (the scripted timing ECO on the routed database, which writes `7_eco.*`), `make handoff` (Liberty and
SPEF one corner a session, LEF, netlist, SDC of both modes and GDS, from the ECO database), `make image_final` (the
picture above), `make views` (copies the text views into `views/`) and `make signoff` (every stage to the ECO
database and the views, then the whole sign-off run on it, `scripts/report_latency.py` and the project's own
checks: the four-state reset check, the scan shift simulation of every chain, the scan enable timing check and the
floorplan check of the final database). From a clean checkout, run 11 reached the routed final database in 3 h 3
min on 8 threads of this machine, 1 h 51 min of it in detailed routing. A stage reruns only when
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

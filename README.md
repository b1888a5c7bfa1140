# rudderfish-cfr

`cfr` is a two-stage crest factor reduction engine for one transmit path of a 5G radio unit. It takes 32-bit complex
samples (16-bit I and Q) from the band combiner as an AXI4-Stream with no backpressure, cancels peaks above two
programmed thresholds with scaled 256-tap (coarse) and 64-tap (fine) pulses, and passes the result to the
predistorter a constant number of valid samples later. An AHB-Lite slave on the fabric clock holds the thresholds,
bypass and counters, and loads the pulse tables while the path is in bypass. The block is a flat ASAP7 hard macro
for 1.0625 GHz (941 ps) at the SS corner, with two fine allocators and six SRAMs.

<img src="runs/pictures/05-place-closed.png" alt="Placed cfr block, bands coloured west to east" width="600">

Placed layout of run 05 (RTL 07d2933): the units in bands west to east, six SRAMs upright on the south edge, the
spine of shared cells along the north edge.

The block is **not signed off**. Every open item stands in `signoff/pending` with its figure.

## Targets and results

Figures come from the run and commit named in each row; `runs/runs.rst` has the records. "Open" items are in
`signoff/pending` or, for targets that `signoff` does not measure, listed here.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock at SS, placed | 941 ps, WNS not worse than -47 ps at placement | WNS -0.7 ps, TNS -0.7 ps, one endpoint | run 06, 3eb5956 | met at placement |
| Core clock at SS, after the tree and global route | 941 ps | WNS -4.4 ps, TNS -19.4 ps after global route repair (flow's estimate, not sign-off) | run 06, 3eb5956 | open |
| Global route | no overflow | 0 overflow | run 06, 3eb5956 | met |
| Fabric clock at SS, placed | 2.5 ns | worst slack +972 ps | run 03, 07d2933 | met at placement |
| Hold at SS and FF | met | +18.6 ps (SS) and +9.5 ps (FF) after global route repair, estimated parasitics | run 06, 3eb5956 | met before detailed routing; sign-off open |
| Port budgets, crossings, exceptions | locked limits | `signoff --early` passes sdc, constrained, exceptions | CI, 9a784c2 | passes early |
| Outline | 4:1, long side east-west | die 280.80 x 70.20 um | run 06, 3eb5956 | met, not yet frozen |
| Starting utilization of the core | 52% | 51.8% | run 06, 3eb5956 | met |
| Pins | west and east edges only | floorplan check passes | CI, 9a784c2 | met |
| Signal layers | M1 to M7 | flow set to M2 to M7; no routed database yet | | open |
| SLVT share | at most 28% of cells | 1.1% (709 of 61,980) | run 06, 3eb5956 | met |
| Datapath register fanout after placement | at most 24 sinks | 24 | run 06, 3eb5956 | met |
| Scan | eight chains, seven on clk, one on hclk | stitched: 975 or 976 flops on clk, 105 on hclk | run 06, 3eb5956 | built; shift simulation on this database not run |
| Latency | at most 208 valid samples, constant | 206 in every bench run | CI, 9a784c2 | met |
| Throughput | 1,000,000 ppm | 1,000,000 ppm | bench workload, 9a784c2 | met |
| Input duty of the workload | at least 925,000 ppm | 925,074 ppm | bench workload, 9a784c2 | met |
| Cells | about 50,000 | 59,870 synthesized (FINE_ALLOCATORS = 2) | run 05, 07d2933 | 20% over, recorded |
| Static IR drop | at most 3% per rail | not run | | open |
| DRC, LVS, GDS | clean | not run on this design | | open |
| Mutants | signoff bars | 27 of 30 and 20 of 20 | CI, 9a784c2 | passes |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | coverage run, 315566c | passes, in CI |

RTL freeze has not been declared, and the die outline is not yet fixed.

The block has one level, so flat timing across a hierarchy does not apply to it.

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
(`scripts/check_reset_xprop.sh`, also on a deliberately broken copy), takes the design through global and detailed placement, checks the placed database for unconstrained endpoints, constraints
that match nothing, illegal macros and unconnected supplies (`scripts/check_placed.sh`, also shown to fail on broken
inputs), runs `signoff run --early` on it and holds it to the floorplan and scan targets with
`scripts/check_floorplan.tcl`, also shown to fail on a broken copy of the settings. On a clean clone it takes about
17 minutes.

Other targets: `make synth`, `make place` (through detailed placement, cloning and repair), `make signoff` (every
stage to GDS, then the whole sign-off run and the project's own checks). Build outputs go to `build/`, which may be
a link to a scratch disk.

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

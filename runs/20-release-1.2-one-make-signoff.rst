=======================================================================================
Run 20: release 1.2, one make signoff from a clean checkout with the content-record fix
=======================================================================================

Run 20 is one ``make signoff`` with the release bars, from a clean clone of commit 7eb6011 (RTL af80ea3) into an
empty build folder, with no step by hand:

.. code-block:: text

   git clone <repository> && cd <clone> && ln -s <empty folder> build
   make signoff THREADS=8 SIGNOFF_FLAGS=--release

Commit 7eb6011 has the design of release 1.1 (7246fab, run 19) and adds, since then, the Makefile's
``.NOTINTERMEDIATE`` in place of the empty ``.SECONDARY`` (commit bffaaad), the content-records test in CI, and
``make sram_report`` and ``make insertion_report``, which the own checks of ``make signoff`` now run. Release 1.1
was signed off with the old rule. This run shows that the commit with the new rule builds and signs off the same
block from an empty folder. It ran alone on the host of runs 16 to 19, and the make ended with status 0.

Stages
------

Times are those of the stage logs:

.. code-block:: text

   15:13:52  make signoff started
   15:14:47  synthesis: 60,150 cells
   15:15:50  floorplan, macros, pins, taps, power grid, scan insertion
   15:34:37  placement, cloning and repair
   15:40:35  scan stitching and clock tree
   15:46:15  global route
   16:33:37  detailed route (47 min; DRT's own count 43 min 34 s, peak 20.4 GB)
   16:37:16  fill, final stage, GDS, wire density map and routed picture
   17:42:54  timing ECO: 23 hold buffers, full reroute (1 h 06 min; DRT 56 min 43 s, peak 23.0 GB)
   17:47:52  hand-off views and the band picture
   17:47:53  sign-off run started
   18:16:40  sign-off run ended (28 min 47 s)
   18:31:35  own checks ended; make exit status 0

The make took 3 h 18 min, 19 minutes less than run 19, which shared the machine during its detailed routing. The
flow printed the figures of runs 16, 17 and 19, stage by stage:

.. code-block:: text

   [cfr] tree repaired, ss: worst setup slack -3.2 ps, TNS -9.9 ps, worst hold slack 20.2 ps, TNS 0.0 ps
   [cfr] global route repaired, ss: worst setup slack -11.5 ps, TNS -52.1 ps, worst hold slack 20.4 ps, TNS 0.0 ps
   [cfr] global route repaired, ff: worst setup slack 375.1 ps, TNS 0.0 ps, worst hold slack 9.9 ps, TNS 0.0 ps
   [cfr] final, ss: worst setup slack 14.0 ps, TNS 0.0 ps, worst hold slack 14.9 ps, TNS 0.0 ps
   [cfr] final, ff: worst setup slack 367.1 ps, TNS 0.0 ps, worst hold slack 2.2 ps, TNS 0.0 ps
   [cfr] ECO cells added, resized or moved: 23
   [cfr] ECO full route: the wires of 67363 nets taken up
   [INFO DRT-0199]   Number of violations = 11729.     (then 1211, 762, 21, 4, 4, 0)
   [cfr] ECO detailed route (full) violations: 0
   [cfr] after the ECO, ss: worst setup slack 14.9 ps, TNS 0.0 ps, worst hold slack 16.8 ps, TNS 0.0 ps
   [cfr] after the ECO, ff: worst setup slack 368.2 ps, TNS 0.0 ps, worst hold slack 5.2 ps, TNS 0.0 ps

The final stage's database, DEF, netlist, routed picture and wire density map equal run 19's byte for byte
(``md5sum``), and so run 16's. The ECO database, its DEF and netlist, the band picture, the SRAM report and the
three clock insertion reports equal those of runs 17, 18 and 19, and the six hand-off text views equal those in
``views/``. The final stage's GDS differs from run 19's file; the ECO database that sign-off judges does not.

Sign-off
--------

.. code-block:: text

   signoff run signoff/cfr.toml -D final=7_eco --out build/signoff/cfr -j 8 --release

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size, placement, structure, design, grid, parasitics, electrical, slack, corners, lvs, crossings, bench,
         macros, exceptions, clocks, constrained, sdc, coverage, power, routing, equiv, gatesim, drc, ir, mutants,
         rtl, goals
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  faults       8 of 8 items passed, 470 s
   PASS  record       19 of 19 items passed
   figures: synth_cells=60144 cell_area_um2=9607.9 wire_length_um=3.2202e+05 power_mw=46.254 period_ns=0.941
            setup_slack_ns=0.014888 hold_slack_ns=0.005245 timed_endpoints=35929 exceptions=11
            excepted_endpoints=14562 latency_spread_samples=0
   SIGNOFF PASS cfr: 31 passed; not applicable: frozen, antenna, levels

The record check compared the run with ``runs/signoff.csv`` as committed at 7eb6011, which holds run 18's figures;
the figures printed above equal them. The three surviving mutants are the ones that run 04 found unreachable
(``cfr_weight.sv:229``, ``cfr_combine.sv:24``, ``cfr_weight.sv:208``).

``build/cfr/handoff/latency.txt`` names commit 7eb6011 and verdict PASS; ``views/latency.txt`` is now this run's.

The project's own checks
------------------------

.. code-block:: text

   report_latency: PASS, latency 206 samples (limit 208) from run cfr
     commit: 7eb60116449e1ca14097b6dd9a095e237969e1e7 (36 committed inputs compared)
   check_reset_xprop: rtl PASS
   check_reset_xprop: fault_xprop_output_force_reset FAIL (unknown control or data outputs after reset)
   [scan_shift_sim] PASS: 8 chains, 6946 scan flops
   PASS setup: every test enable pin is timed from scan_en on its own clock
   PASS hold: every test enable pin is timed from scan_en on its own clock
   [check] FF internal register to register hold, as constrained: block alone 5.2 ps, two instances at the top 5.4 ps
   check_liberty_flat: PASS, the Liberty views agree with flat timing at ss ff
   check_lef: PASS, size, pins, supply pins and obstructions agree with the DEF and the GDS
   check_abutment: translated north (R0 at 0 H): meet on no layer; nearest shapes across the seam 2.114 um apart, on M5
   check_abutment: mirrored about x below (MX at 0 0): meet on no layer; nearest shapes across the seam 2.114 um apart, on M5
   check_abutment: PASS, nothing outside the die, no pin or signal shape in the margins, and the instances meet in
                   supply shapes only
   [cfr] 7_eco u_coarse_delay.g_deep.u_sram.u_macro: read path setup slack 591.2 ps, input hold slack 19.3 ps
   [cfr] 7_eco u_fine_delay.g_shallow.u_sram.u_macro: read path setup slack 597.3 ps, input hold slack 13.7 ps
   insertion_report: ss, build/cfr/reports/7_eco_insertion_ss.txt
   insertion_report: tt, build/cfr/reports/7_eco_insertion_tt.txt
   insertion_report: ff, build/cfr/reports/7_eco_insertion_ff.txt
   PASS placed utilization     60.80 % of the core, ceiling 75 %
   PASS register fanout        6744 datapath registers, 0 over 24 sinks, most 24
   PASS scan chains            6946 of 6946 flops on a chain
   check_floorplan: all passed

The SRAM report (``make sram_report``, every SRAM: read paths +506.4 ps or more, input hold +10.5 ps or more) and
the insertion reports are the files that run 19's build gave from a later clone, byte for byte; this time ``make
signoff`` made them itself.

What it settles
---------------

Release 1.2 is commit 7eb6011, signed off by this run. Its block, views and figures are those of release 1.1; it
differs from 1.1 in the build rules, the CI tests and the two reports that the own checks now run. One ``make
signoff`` from a clean checkout into an empty folder ends SIGNOFF PASS with the release bars, the rebuilt views,
the faults of the project's own checks and the record check applied, and the own checks pass.

Not applicable: frozen (the configuration freezes nothing), antenna (the kit has no antenna rules), levels (the block
has one level). The DRC deck ran on 47 of the die's 232 windows, as the check samples them.

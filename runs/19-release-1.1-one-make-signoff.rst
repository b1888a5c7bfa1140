====================================================================================
Run 19: release 1.1, one make signoff from a clean checkout with 6 ps of hold margin
====================================================================================

Run 19 is one ``make signoff`` with the release bars, from a clean clone of commit 7246fab (RTL af80ea3) into an
empty build folder, with no step by hand:

.. code-block:: text

   git clone <repository> && cd <clone> && ln -s <empty folder> build
   make signoff THREADS=8 SIGNOFF_FLAGS=--release

Commit 7246fab keeps a hold margin of 6 ps in the timing ECO and routes the whole block again after it (commit
5a2655b), and holds the views that run 18 built from run 17's ECO database. The make ran every stage, the ECO, the
hand-off views, the whole sign-off run with the release bars, ``scripts/report_latency.py`` and the project's own
checks, and ended with status 0. It ran on the host of runs 16 to 18. Until 12:17 it shared the machine with run
18's recording sign-off run and a CI run, so its detailed routing took longer than run 16's.

Stages
------

.. code-block:: text

   10:55:43  make signoff started
   10:56:38  synthesis: 60,150 cells
   10:57:43  floorplan, macros, pins, taps, power grid, scan insertion
   11:16:55  placement, cloning and repair
   11:22:41  scan stitching and clock tree
   11:29:06  global route
   12:34:23  detailed route (1 h 05 min; DRT's own count 59 min 25 s, peak 20.3 GB)
   12:39:12  fill, final stage, GDS, wire density map and routed picture
   13:46:46  timing ECO: 23 hold buffers, full reroute (1 h 08 min; DRT 57 min 31 s, peak 22.8 GB)
   13:51:17  hand-off views and the band picture
   13:51:17  sign-off run started
   14:19:40  sign-off run ended (28 min 23 s)
   14:32:57  own checks ended; make exit status 0

The flow printed the figures of runs 16 and 17, stage by stage:

.. code-block:: text

   [cfr] global route repaired, ss: worst setup slack -11.5 ps, TNS -52.1 ps, worst hold slack 20.4 ps, TNS 0.0 ps
   [cfr] global route repaired, ff: worst setup slack 375.1 ps, TNS 0.0 ps, worst hold slack 9.9 ps, TNS 0.0 ps
   [cfr] detailed route violations: 0
   [cfr] before the ECO, ff: worst setup slack 367.1 ps, TNS 0.0 ps, worst hold slack 2.2 ps, TNS 0.0 ps
   [cfr] ECO cells added, resized or moved: 23
   [cfr] ECO full route: the wires of 67363 nets taken up
   [INFO DRT-0199]   Number of violations = 11729.     (then 1211, 762, 21, 4, 4, 0)
   [cfr] ECO detailed route (full) violations: 0
   [cfr] after the ECO, ss: worst setup slack 14.9 ps, TNS 0.0 ps, worst hold slack 16.8 ps, TNS 0.0 ps
   [cfr] after the ECO, ff: worst setup slack 368.2 ps, TNS 0.0 ps, worst hold slack 5.2 ps, TNS 0.0 ps

The final stage's database, DEF, netlist, routed picture and wire density map equal run 16's byte for byte
(``cmp``). The ECO database, its DEF and netlist and the band picture equal run 17's, which run 18 signed off, and
the six hand-off text views equal those in ``views/``. The ECO's SPEF differs from run 17's only in its date line.
So the flow, the ECO's full reroute included, repeats exactly at 8 threads on this host.

Sign-off
--------

.. code-block:: text

   signoff run signoff/cfr.toml -D final=7_eco --out build/signoff/cfr -j 8 --release

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
         views/cfr.lef equals build/cfr/handoff/cfr.lef
         views/cfr_ss.lib 0 entries differ from build/cfr/handoff/cfr_ss.lib      (and cfr_tt.lib, cfr_ff.lib)
         views/cfr_func.sdc equals build/cfr/handoff/cfr_func.sdc                 (and cfr_shift.sdc)
   PASS  placement, size, structure, grid, design, crossings, parasitics, electrical, slack, corners, lvs, macros,
         bench, exceptions, constrained, clocks, sdc, coverage, routing, equiv, drc, gatesim, power, mutants, ir,
         rtl, goals
   PASS  faults       8 of 8 items passed, 447 s
   PASS  record       19 of 19 items passed
   figures: cell_area_um2=9607.9 wire_length_um=3.2202e+05 power_mw=46.254 period_ns=0.941
            setup_slack_ns=0.014888 hold_slack_ns=0.005245 timed_endpoints=35929 exceptions=11
   SIGNOFF PASS cfr: 31 passed; not applicable: frozen, antenna, levels

The clone's ``runs/signoff.csv`` held run 16's figures, since run 18's were recorded after 7246fab, and the record
check passed against them: every figure moved by less than 2%, a slack by less than 2% of the period. Every figure
of the run's report equals run 18's, the simulation time aside, and so equals the file as it is now recorded. The
README's table takes its figures from this run: setup +14.9 ps at SS, +263.1 ps at TT and +368.7 ps at FF, shift
setup +5,416.7 ps, hold +16.8 / +9.5 / +5.2 ps at SS / TT / FF in both modes, worst slew 276.8 ps of 320, clock
latency 335 ps, skew 57 ps, clock slew 31.8 ps, port skew 26 ps (func) and 32 ps (shift) at SS, 46.25 mW at TT
(32.46 mW in the SRAMs), IR drop 1.32% (9.21 mV), placed utilization 61.2%, 69,271 placed cells.

``build/cfr/handoff/latency.txt`` names commit 7246fab and verdict PASS; ``views/latency.txt`` is now this run's.

The project's own checks
------------------------

.. code-block:: text

   report_latency: PASS, latency 206 samples (limit 208) from run cfr
     commit: 7246fab30959a1a7949a613294e50d69f5aa44ee (36 committed inputs compared)
   check_reset_xprop: rtl PASS; fault_xprop_output_force_reset FAIL (caught, as its self-test wants)
   [scan_shift_sim] PASS: 8 chains, 6946 scan flops
   PASS setup: every test enable pin is timed from scan_en on its own clock
   PASS hold: every test enable pin is timed from scan_en on its own clock
   test_check_scan_enable: PASS, the check caught the broken constraints
   [check] FF internal register to register hold, as constrained: block alone 5.2 ps, two instances at the top 5.4 ps
   check_liberty_flat: PASS, the Liberty views agree with flat timing at ss ff
   check_lef: PASS, size, pins, supply pins and obstructions agree with the DEF and the GDS
   check_abutment: PASS, nothing outside the die, no pin or signal shape in the margins, and the instances meet in
                   supply shapes only
   PASS placed utilization     60.80 % of the core, ceiling 75 %
   check_floorplan: all passed

The make took 3 h 37 min in all. After it, ``make sram_report insertion_report`` in a clone of a later commit
(which has the two targets and ``.NOTINTERMEDIATE``) ran only those two reports on this build, and they equal run
18's byte for byte: SRAM read paths +506.4 ps or more, SRAM input hold +10.5 ps or more, and the clock insertion
delays of the integration notes.

What it settles
---------------

Release 1.1 is commit 7246fab, signed off by this run: one ``make signoff`` from a clean checkout into an empty
folder ends SIGNOFF PASS with the release bars, the rebuilt views, the faults of the project's own checks and the
record check applied, and the own checks pass. It keeps 6 ps of hold margin inside the block, at a cost of 23 hold
buffers and about an hour of full reroute in the ECO.

Not applicable: frozen (the configuration freezes nothing), antenna (the kit has no antenna rules), levels (the block
has one level). The DRC deck ran on 47 of the die's 232 windows, as the check samples them; markers in 15 rules
that stock blocks also break (16,932 markers) were not judged by the check. Commit 7246fab still has the Makefile's empty
``.SECONDARY`` (changed at bffaaad), which does not matter for a build into an empty folder.

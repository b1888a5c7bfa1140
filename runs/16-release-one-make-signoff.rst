===========================================================================
Run 16: release 1.0, one make signoff from a clean checkout to SIGNOFF PASS
===========================================================================

Run 16 is one ``make signoff`` with the release bars, from a clean clone of commit a7266d3 (RTL af80ea3) into an
empty build folder, with no step by hand and no ``make -o``:

.. code-block:: text

   git clone <repository> && cd <clone> && ln -s <empty folder> build
   make signoff THREADS=8 SIGNOFF_FLAGS=--release

Commit a7266d3 holds the flow, constraints, settings and committed views of f836d1c; the commits between them
change the run records, the README and the integration notes only. The make ran every stage, the ECO, the hand-off
views, the whole sign-off run with the release bars, ``scripts/report_latency.py`` and the project's own checks, and
ended with status 0. It ran on a machine of the same kind as runs 14 and 15 but a different host, with nothing else
running beside it after detailed routing had started.

Stages
------

.. code-block:: text

   06:00:18  make signoff started
   06:01:25  synthesis: 60,150 cells
   06:02:32  floorplan, macros, pins, taps, power grid, scan insertion
   06:22:04  placement, cloning and repair
   06:29:25  scan stitching and clock tree
   06:36:33  global route
   07:26:21  detailed route (49 min 48 s; DRT's own count 45 min 26 s, peak 20.2 GB)
   07:26:50  fill and final stage
   07:32:14  GDS, wire density map, pictures and the ECO database
   07:36:49  hand-off views (Liberty and SPEF at SS, TT and FF, LEF, netlist, SDC of both modes, GDS)
   07:36:56  sign-off run started
   08:02:20  sign-off run ended (25 min 24 s)
   08:14:41  own checks ended; make exit status 0

From the clone to the ECO database took 1 h 32 min, against 3 h 01 min for run 14. The difference is the host:
every figure below equals run 14's, and detailed routing took 50 minutes here against 1 h 48 min there.

The flow printed run 14's figures, stage by stage:

.. code-block:: text

   [cfr] tree repaired, ss: worst setup slack -3.2 ps, TNS -9.9 ps, worst hold slack 20.2 ps, TNS 0.0 ps
   [cfr] global route overflow: 0 in 5_1_congestion.rpt
   [cfr] global route repaired, ss: worst setup slack -11.5 ps, TNS -52.1 ps, worst hold slack 20.4 ps, TNS 0.0 ps
   [cfr] global route repaired, ff: worst setup slack 375.1 ps, TNS 0.0 ps, worst hold slack 9.9 ps, TNS 0.0 ps
   [cfr] detailed route violations: 0
   [cfr] final, ss: worst setup slack 14.0 ps, TNS 0.0 ps, worst hold slack 14.9 ps, TNS 0.0 ps
   [cfr] final, ff: worst setup slack 367.1 ps, TNS 0.0 ps, worst hold slack 2.2 ps, TNS 0.0 ps
   [cfr] ECO cells added, resized or moved: 0
   [cfr] ECO: no cell changed, nothing to route

The band picture, the routed picture and the wire density map that the run wrote are byte for byte the committed
``runs/pictures/12-bands-af80ea3.png``, ``12-routed-af80ea3.png`` and ``12-wire-density-af80ea3.png`` (``cmp``), and
the six hand-off text views that it built are byte for byte those in ``views/``. The flow therefore reproduced run
12's and run 14's database on a second host at 8 threads.

Sign-off
--------

.. code-block:: text

   signoff run signoff/cfr.toml -D final=7_eco --out build/signoff/cfr -j 8 --release

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
         views/cfr.lef equals build/cfr/handoff/cfr.lef
         views/cfr_ss.lib 0 entries differ from build/cfr/handoff/cfr_ss.lib      (and cfr_tt.lib, cfr_ff.lib)
         views/cfr_func.sdc equals build/cfr/handoff/cfr_func.sdc                 (and cfr_shift.sdc)
   PASS  placement, size, structure, grid, design, crossings, parasitics, electrical, slack, corners, lvs,
         coverage, power, bench, constrained, clocks, exceptions, sdc, routing, macros, equiv, ir, drc, gatesim,
         mutants, rtl, goals
   PASS  faults       8 of 8 items passed, 396 s
         latency_over_limit     exited with 1 and printed 'exceeds the limit of 208'
         latency_varies         exited with 1 and printed 'latency changes between bench runs'
         ahb_response_no_reset  exited with 1 and printed 'check_reset_xprop: rtl FAIL'
         register_fanout_25     exited with 1 and printed 'FAIL register fanout'
         gds_margin_wire        exited with 2 and printed 'check_abutment: FAIL'          (release)
         lef_m3_open            exited with 2 and printed 'check_lef: FAIL'               (release)
         scan_link_cut          exited with 1 and printed 'is cut at'                     (release)
         liberty_slow_arcs      exited with 2 and printed 'check_liberty_flat: FAIL'      (release)
   PASS  record       19 of 19 items passed
   SIGNOFF PASS cfr: 31 passed; not applicable: frozen, antenna, levels

   report_latency: PASS, latency 206 samples (limit 208) from run cfr
     commit: a7266d33c1217e2a56a22ed7eb8c4395490ef57f (36 committed inputs compared)

The record check compared the run with ``runs/signoff.csv`` (run 12's figures), and every figure equals it to the
digits recorded there: setup slack +13.962 ps (func SS), hold slack +2.191 ps (FF, both modes), 60,144 cells,
9,606.25 um² of cells, 321,918 um of wire, 643,717 vias, 46.25 mW (32.46 mW in the SRAMs, 0.92 mW leakage), 11
exceptions with 14,562 excepted of 35,929 timed endpoints, latency 206 samples with a spread of 0. So do the figures
of the README's table that the record does not hold: setup +263.1 ps at TT and +368.9 ps at FF, shift setup
+5,406.3 ps at SS, hold +14.9 / +7.7 / +2.2 ps, worst slew 278.1 ps of 320, clock latency 335 ps, skew 55 ps, clock
slew 32.2 ps, port skew 27 ps (func) and 31 ps (shift) at SS, IR drop 1.32% (9.21 mV), placed utilization 61.2%,
coverage 100% of lines and 99.6% of branches, mutants 90% of 30 and 100% of 20. The three surviving mutants are the
ones that run 04 found unreachable (``cfr_weight.sv:229``, ``cfr_combine.sv:24``, ``cfr_weight.sv:208``).

``build/cfr/handoff/latency.txt`` names commit a7266d3 and verdict PASS; ``views/latency.txt`` is now this run's.

The project's own checks
------------------------

.. code-block:: text

   check_reset_xprop: rtl PASS; fault_xprop_output_force_reset FAIL (caught, as its self-test wants)
   [scan_shift_sim] PASS: 8 chains, 6946 scan flops
   PASS setup: every test enable pin is timed from scan_en on its own clock
   PASS hold: every test enable pin is timed from scan_en on its own clock
   test_check_scan_enable: PASS, the check caught the broken constraints
   [check] SS: PASS, every item within 5.0 ps as the view is written (7 differences as constrained explained)
   [check] FF: PASS, every item within 5.0 ps as the view is written (5 differences as constrained explained)
   check_liberty_flat: PASS, the Liberty views agree with flat timing at ss ff
   check_lef: PASS, size, pins, supply pins and obstructions agree with the DEF and the GDS
   check_abutment: PASS, nothing outside the die, no pin or signal shape in the margins, and the instances meet in
                   supply shapes only
   PASS placed utilization     60.79 % of the core, ceiling 75 %
   PASS register fanout        6744 datapath registers, 0 over 24 sinks, most 24
   PASS scan chains            6946 of 6946 flops on a chain
   check_floorplan: all passed

What it settles
---------------

One ``make signoff`` from a clean checkout into an empty folder now ends SIGNOFF PASS with the release bars, the
rebuilt views, the faults of the project's own checks and the record check applied, and the own checks pass. Release
1.0 is commit a7266d3, signed off by this run; run 15 had signed off the same inputs at f836d1c in a second
invocation on run 14's build.

Not applicable: frozen (the configuration freezes nothing), antenna (the kit has no antenna rules), levels (the block
has one level). The DRC deck ran on 47 of the die's 232 windows, as the check samples them; 16,917 markers in 15
rules that stock blocks also break were not judged by the check. The ECO changed nothing, so its routing path did
not run.

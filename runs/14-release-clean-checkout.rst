======================================================================
Runs 14 and 15: release 1.0 from a clean checkout into an empty folder
======================================================================

Run 14 is one ``make signoff`` with the release bars, from a clean clone of commit 956bc68 (RTL af80ea3) into an
empty build folder, with no step by hand:

.. code-block:: text

   git clone <repository> && cd <clone> && ln -s <empty folder> build
   make signoff SIGNOFF_FLAGS=--release          (THREADS = 8 from flow/config.mk)

It rebuilt run 12's database exactly, and its sign-off run failed the rebuilt check on the two committed SDC views,
whose text depends on the session that writes them. Commit e6fa749 makes those views reproducible, and run 15 is
``make signoff`` with the release bars from a clean clone of commit f836d1c on run 14's build.

Run 14: every stage from the empty folder
-----------------------------------------

Stage by stage, run 14's figures equal run 12's:

.. code-block:: text

   60150 9.81E+03 cells                                                      (synthesis, 21:45 to 21:47)
   [cfr] die 280.800 x 70.200 um, core 278.640 x 68.040 um (frozen outline)
   [cfr] utilization of the core: 51.9 %
   [cfr] cloned 404 registers into 621 copies, at most 24 sinks each
   [cfr] after repair: worst slack -0.4 ps, total -0.6 ps                     (placement repair, to 22:20)
   [cfr] SLVT cells: 833 of 62329 (1.3 %)
   [cfr] tree repaired, ss: worst setup slack -3.2 ps, TNS -9.9 ps, worst hold slack 20.2 ps, TNS 0.0 ps
   [cfr] global route overflow: 0 in 5_1_congestion.rpt
   [cfr] global route repaired, ss: worst setup slack -11.5 ps, TNS -52.1 ps, worst hold slack 20.4 ps, TNS 0.0 ps
   [cfr] global route repaired, ff: worst setup slack 375.1 ps, TNS 0.0 ps, worst hold slack 9.9 ps, TNS 0.0 ps
   [INFO DRT-0199]   Number of violations = 11732.        (first pass; then 1315, ..., 0, as in run 12)
   [cfr] detailed route violations: 0                                          (22:46 to 00:34)
   [cfr] final, ss: worst setup slack 14.0 ps, TNS 0.0 ps, worst hold slack 14.9 ps, TNS 0.0 ps
   [cfr] final, ff: worst setup slack 367.1 ps, TNS 0.0 ps, worst hold slack 2.2 ps, TNS 0.0 ps
   [cfr] ECO cells added, resized or moved: 0
   [cfr] ECO: no cell changed, nothing to route

The final stage's DEF and netlist, the ECO database's DEF and netlist, the layout picture, the routed picture and
the wire density map are byte for byte those of run 12 (``cmp``). The ECO's SPEF differs from run 12's only in its
``*DATE`` line, and its GDS only in the time stamps of the library and structure records (compared record by record
with the time stamps masked). The flow is therefore reproducible at 8 threads from a clean checkout, and the picture
in the README, ``runs/pictures/12-bands-af80ea3.png``, is also run 14's.

From the clone to the ECO database took 3 h 01 min, 1 h 48 min of it in detailed routing (run 12: 1 h 38 min).
From 21:58 to 23:18 an experiment ran beside it on 4 threads, under a memory cap of 21 GB that kept the memory that
run 14's detailed routing needed: the ECO's full reroute of run 12's database with a 6 ps hold margin. It added 23
hold buffers, took up the wires of 67,363 nets, and was stopped by the cap in the router's first pass at 20.5 GB. The
ECO's full-reroute path has therefore still not run to the end.

The sign-off run began with these results and was then stopped, at 01:04:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   FAIL  rebuilt      4 of 6 items passed
         fail views/cfr_func.sdc: differs from build/cfr/handoff/cfr_func.sdc
         fail views/cfr_shift.sdc: differs from build/cfr/handoff/cfr_shift.sdc
   PASS  size, structure, design, placement, grid, parasitics, electrical, slack, corners, crossings

The LEF and the three Liberty views equalled the committed ones. Each SDC view differed from run 12's in two ways:

.. code-block:: text

   4c4
   < # Sun Dec 20 18:46:12 2026
   ---
   > # Mon Dec 21 00:56:52 2026
   14466,14467d14465
   < set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
   < set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
   14469a14468,14469
   > set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
   > set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]

``write_sdc`` stamps the date under its banner and writes the derates of library cells in the order of a hash table.
Run 13 had compared run 12's views with themselves, so neither showed there. The rest of the run was not needed to
find the cause, so it was stopped to free the machine for the fix.

The fix and the views
---------------------

* e6fa749: ``flow/handoff_abstract.tcl`` drops the date line and sorts each run of derates on library cells in the
  SDC views (derates on different cells do not depend on each other's order); it stops with an error when it finds
  no date line, as on a view that it has already rewritten. Applied to run 12's and run 14's SDC views, it made each
  pair equal. The views' headers now name run 14 (``HANDOFF_RUN``).
* In run 14's clone, brought to e6fa749, ``make handoff views`` wrote every view again from run 14's ECO database,
  the only stages whose inputs changed; f836d1c commits them. Against run 12's views they differ in the header
  line, and the SDC views also in the date line and the order of the six derate lines on the SRAMs' library cells.

Run 15: the release sign-off
----------------------------

.. code-block:: text

   git clone <repository> && cd <clone> && ln -s <run 14's build folder> build      (commit f836d1c)
   make signoff SIGNOFF_FLAGS=--release

Every stage's content records matched, so make reran no stage and started the sign-off run.

.. code-block:: text

   signoff run signoff/cfr.toml -D final=7_eco --out build/signoff/cfr -j 8 --release

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
         views/cfr.lef equals build/cfr/handoff/cfr.lef
         views/cfr_ss.lib 0 entries differ from build/cfr/handoff/cfr_ss.lib      (and cfr_tt.lib, cfr_ff.lib)
         views/cfr_func.sdc equals build/cfr/handoff/cfr_func.sdc                 (and cfr_shift.sdc)
   PASS  size, placement, design, structure, grid, bench, parasitics, electrical, crossings, slack, corners, lvs,
         macros, coverage, routing, power, equiv, exceptions, constrained, clocks, sdc, gatesim, drc, ir, mutants,
         rtl, goals
   PASS  faults       8 of 8 items passed, 935 s
         latency_varies         exited with 1 and printed 'latency changes between bench runs'
         latency_over_limit     exited with 1 and printed 'exceeds the limit of 208'
         ahb_response_no_reset  exited with 1 and printed 'check_reset_xprop: rtl FAIL'
         register_fanout_25     exited with 1 and printed 'FAIL register fanout'
         gds_margin_wire        exited with 2 and printed 'check_abutment: FAIL'          (release)
         lef_m3_open            exited with 2 and printed 'check_lef: FAIL'               (release)
         scan_link_cut          exited with 1 and printed 'is cut at'                     (release)
         liberty_slow_arcs      exited with 2 and printed 'check_liberty_flat: FAIL'      (release)
   PASS  record       19 of 19 items passed
   SIGNOFF PASS cfr: 31 passed; not applicable: frozen, antenna, levels

   report_latency: PASS, latency 206 samples (limit 208) from run cfr
     commit: f836d1c2bdebf8da4a478d3479029d0d85176d01 (36 committed inputs compared)

The sign-off run took 54 minutes (01:13 to 02:07; run 13 took 39). Every figure of the record check equals run
12's in ``runs/signoff.csv`` to the digits recorded there: setup slack +13.962 ps (func SS), hold slack +2.191 ps
(FF, both modes), 60,144 cells, 9,606.25 um² of cells, 321,918 um of wire, 46.25 mW, 11 exceptions with 14,562
excepted of 35,929 timed endpoints, latency 206 samples with a spread of 0. The other figures of the report equal
run 12's too: clock latency 335 ps, skew 55 ps, slew 32.2 ps, port skew 31 ps at SS, IR drop 1.32% (9.21 mV), placed
utilization 61.2%, 643,717 vias. ``make views`` is not needed for the text views, which f836d1c already holds;
``views/latency.txt`` is this run's (verdict PASS, commit f836d1c).

The project's own checks
------------------------

``make signoff`` then ran the project's own checks on the same build (02:07 to 02:30); all passed, and the make
ended with status 0:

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

What is still open: no single ``make signoff`` has gone from an empty folder to SIGNOFF PASS. Run 14 did every
stage from the empty folder and failed only the rebuilt check of the two SDC views; run 15's PASS is a second
invocation on the same build, after ``make handoff views`` had written the views again.

Not applicable: frozen (the configuration freezes nothing), antenna (the kit has no antenna rules), levels (the block
has one level). The DRC deck ran on 47 of the die's 232 windows, as the check samples them.

===================================================================
Run 17: the ECO's full reroute, with a 6 ps hold margin, to the end
===================================================================

The ECO routes the whole block again from the guides when its incremental routing stops on a pin without access
points (``ECO_ROUTE``, ``flow/eco.tcl``). That path had started on run 11's database and on run 12's, and had never
run to the end: the second attempt was stopped by a 21 GB memory cap. Run 17 runs it on run 16's database, on the
host of run 16, with nothing beside it.

.. code-block:: text

   clean clone of 8e92551; build = a copy of run 16's build/cfr
   make eco THREADS=8 ECO_HOLD_MARGIN=6 ECO_ROUTE=full
   signoff run signoff/cfr.toml -D final=7_eco --out <own folder> -j 8 \
       --only slack,corners,electrical,parasitics,clocks,routing,drc,lvs,placement,macros,grid,ir,equiv,gatesim

A hold margin of 6 ps gives the ECO something to change (the block's worst hold at FF is +2.2 ps, and the committed
margin is 0 ps). ``ECO_HOLD_MARGIN`` is in the library's time unit, ps; a first attempt with 0.006 found no hold
violation and changed nothing. Only the ECO stage ran, since only its settings changed. This is an experiment on the
ECO's routing path: the signed-off database is run 16's, with no ECO cell, and nothing here changes it.

The ECO
-------

.. code-block:: text

   [cfr] before the ECO, ff: worst setup slack 367.1 ps, TNS 0.0 ps, worst hold slack 2.2 ps, TNS 0.0 ps
   [INFO RSZ-0046] Found 27 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 23 hold buffers.
   [cfr] ECO cells added, resized or moved: 23
   [cfr] ECO full route: the wires of 67363 nets taken up
   [INFO DRT-0199]   Number of violations = 11729.     (then 1211, 762, 21, 4, 4, 0)
   [INFO DRT-0267] cpu time = 07:56:44, elapsed time = 01:03:30, memory = 20601.66 (MB), peak = 22895.75 (MB)
   [cfr] ECO detailed route (full) violations: 0
   [cfr] after the ECO, ss: worst setup slack 14.9 ps, TNS 0.0 ps, worst hold slack 16.8 ps, TNS 0.0 ps
   [cfr] after the ECO, ff: worst setup slack 368.2 ps, TNS 0.0 ps, worst hold slack 5.2 ps, TNS 0.0 ps

The ECO took 1 h 13 min (08:45 to 09:58), 1 h 04 min of it in detailed routing, at a peak of 22.9 GB: 2.7 GB more than
the flow's own detailed routing, which is why the 21 GB cap stopped the earlier attempt. The full reroute repairs the
hold paths to +5.2 ps at FF, not to the 6 ps margin, because the repair is timed on the final stage's parasitics
before the wires are routed again.

Sign-off checks of the database
-------------------------------

.. code-block:: text

   PASS  placement, grid, lvs, parasitics, electrical, slack, corners, macros, equiv, clocks, routing, gatesim,
         drc, ir
   figures: cell_area_um2=9607.9 wire_length_um=3.2202e+05 period_ns=0.941 setup_slack_ns=0.014888
            hold_slack_ns=0.005245
   SIGNOFF PARTIAL cfr (not signed off): 14 passed; not run: lock, design, bench, coverage, mutants, size, rtl,
         structure, crossings, frozen, antenna, power, sdc, constrained, exceptions, rebuilt, levels, goals, faults,
         record

.. list-table:: Run 17's ECO database against run 16's
   :header-rows: 1

   * - Figure
     - Run 16 (no ECO cell)
     - Run 17 (23 hold buffers, full reroute)
   * - setup slack, func SS / TT / FF
     - +14.0 / +263.1 / +368.9 ps
     - +14.9 / +263.1 / +368.7 ps
   * - hold slack, func SS / TT / FF
     - +14.9 / +7.7 / +2.2 ps
     - +16.8 / +9.5 / +5.2 ps
   * - router violations, DRC deck violations
     - 0, 0
     - 0, 0
   * - wire length, vias
     - 321,918 um, 643,717
     - 322,024 um, 643,823
   * - cell area, placed cells
     - 9,606.3 um², 69,248
     - 9,607.9 um², 69,271
   * - clock skew, IR drop
     - 55 ps, 1.32%
     - 57 ps, 1.32%

What it settles
---------------

The ECO's full-reroute path runs to the end on the full block with 0 router and 0 deck violations, and the database
it writes passes the sign-off checks of timing, routing, DRC, LVS, equivalence and gate-level simulation that were
run. The whole sign-off run was not made on it, and it is not the signed-off database. The incremental path's stop
on DRT-1231 (run 11), which leads to this path, was not reproduced here, since ``ECO_ROUTE=full`` was set directly.

A 6 ps hold margin inside the block costs 23 hold buffers and 1 h 13 min of ECO on 8 threads, and leaves +5.2 ps at
FF.

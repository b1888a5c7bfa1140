=====================================================================
Run 12: the handshake fix from a clean checkout through the sign-off
=====================================================================

RTL af80ea3 (the register handshake across short resets, DR-20 and DR-21) from a clean clone of commit b3006dc
into an empty build folder, with no step by hand, through every stage, the ECO, the hand-off views and the whole
sign-off run:

.. code-block:: text

   git clone <repository> && cd <clone> && ln -s <empty folder> build
   make signoff                       (THREADS = 8 from flow/config.mk)

What changed since run 11, each for a finding of run 11:

* Global route (c2ab068): routing obstructions over the 1.08 um margins of the north and south edges on M2 to M7,
  so that no signal wire lies where the neighbouring instances abut; the repair with routed parasitics keeps a 20%
  slew and a 10% capacitance margin, since sign-off's extraction found 61 pins over their slew limit on six nets of
  run 11's final database; and the scan enable's hold in shift is repaired there, no longer only in the ECO.
* ECO (b26d8d1, 0ee3b6f): the wires of every net on or over the cells within 1.08 um of a new or moved cell are
  taken up before rerouting; when the incremental route stops on a pin without access points (DRT-1231), the ECO
  routes the whole block again from the global route's guides. Hold is repaired to 0 ps, for the reasons in the
  integration notes (Hold margin).
* Hand-off (37176d5): each mode's constraints are written in a session of their own, and the LEF obstructions
  cover the whole die on M1 to M7, open only at the pins.

The clone was brought to commit 0ee3b6f while detailed routing ran, before the ECO started. The commits between
b3006dc and 0ee3b6f change only the ECO's routing fallback, the README and a make option of the sign-off run, so no
stage before the ECO read a changed input. The own checks that ``make signoff`` runs after the sign-off run start a
new make, which read the new ECO settings and ran the ECO once more; it again changed no cell.

Stages
------

.. code-block:: text

   60150 9.81E+03 cells                                                      (synthesis, 15:51 to 15:52)
   [cfr] die 280.800 x 70.200 um, core 278.640 x 68.040 um (frozen outline)
   [cfr] utilization of the core: 51.9 %
   [cfr] cloned 404 registers into 621 copies, at most 24 sinks each
   [cfr] after repair: worst slack -0.4 ps, total -0.6 ps                     (placement repair, to 16:20)
   [cfr] SLVT cells: 833 of 62329 (1.3 %)
   [cfr] scan flops on clk: 6836
   [cfr] scan flops on hclk: 110
   [cfr] tree repaired, ss: worst setup slack -3.2 ps, TNS -9.9 ps, worst hold slack 20.2 ps, TNS 0.0 ps
   [cfr] tree repaired, ff: worst setup slack 384.0 ps, TNS 0.0 ps, worst hold slack 9.6 ps, TNS 0.0 ps
   [cfr] margin obstructions on 6 layers, south below 1.08 um, north above 69.12 um
   [cfr] global route overflow: 0 in 5_1_congestion.rpt
   [INFO RSZ-0034] Found 90 slew violations.                                  (with the 20% margin)
   [INFO RSZ-0038] Inserted 100 buffers in 54 nets.
   [INFO RSZ-0046] Found 224 endpoints with hold violations.                 (func, 10 ps margin)
   [INFO RSZ-0032] Inserted 194 hold buffers.
   [INFO RSZ-0046] Found 19 endpoints with hold violations.                  (scan enable pins, shift arrival)
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [cfr] global route repaired, ss: worst setup slack -11.5 ps, TNS -52.1 ps, worst hold slack 20.4 ps, TNS 0.0 ps
   [cfr] global route repaired, ff: worst setup slack 375.1 ps, TNS 0.0 ps, worst hold slack 9.9 ps, TNS 0.0 ps
   [INFO DRT-0199]   Number of violations = 11732.        (first pass; then 1315, 787, ..., 4, 0)
   [INFO DRT-0267] cpu time = 12:20:10, elapsed time = 01:37:46, memory = 18138.12 (MB), peak = 20603.40 (MB)
   [cfr] detailed route violations: 0
   [cfr] final, ss: worst setup slack 14.0 ps, TNS 0.0 ps, worst hold slack 14.9 ps, TNS 0.0 ps
   [cfr] final, ff: worst setup slack 367.1 ps, TNS 0.0 ps, worst hold slack 2.2 ps, TNS 0.0 ps
   [cfr] 6_final g_coarse\[0\].u_table.u_macro: read path setup slack 505.7 ps, input hold slack 10.8 ps   (worst SRAM)
   [cfr] worst layer per tile: median 31.1%, 95th percentile 46.5%, highest 70.6%
   [cfr] before the ECO, ss: worst setup slack 14.0 ps, TNS 0.0 ps, worst hold slack 14.9 ps, TNS 0.0 ps
   [cfr] before the ECO, ff: worst setup slack 367.1 ps, TNS 0.0 ps, worst hold slack 2.2 ps, TNS 0.0 ps
   [INFO RSZ-0098] No setup violations found
   [cfr] ECO cells added, resized or moved: 0
   [cfr] ECO: no cell changed, nothing to route
   [cfr] hand-off view, ss: worst setup slack 14.0 ps, TNS 0.0 ps, worst hold slack 14.9 ps, TNS 0.0 ps
   [cfr] hand-off view, tt: worst setup slack 263.1 ps, TNS 0.0 ps, worst hold slack 7.7 ps, TNS 0.0 ps
   [cfr] hand-off view, ff: worst setup slack 377.1 ps, TNS 0.0 ps, worst hold slack 2.9 ps, TNS 0.0 ps
   [cfr] abstract OBS M4: 333 rectangles, open at 177 pin shapes
   [cfr] abstract OBS M7: 55 rectangles, open at 52 pin shapes

From the clone to the views took 2 h 56 min on 8 threads (detailed routing 1 h 38 min), and the whole sign-off run
38 min. Setup at SS came out of detailed routing 25.5 ps better than at global route, as in run 11 (17.4 ps).

The ECO found nothing to repair: no slew or capacitance miss on the extracted parasitics, no setup miss, and no
hold below 0 ps at SS or FF in either mode. Its database differs from the final stage's only in the filler cells,
which it removes and places again. Sign-off therefore judges the final stage's placement and wiring.

Sign-off
--------

.. code-block:: text

   signoff run signoff/cfr.toml -D final=7_eco --out build/signoff/cfr -j 8

   PASS  size, placement, structure, grid, design, crossings, electrical, parasitics, slack, corners, lvs, bench,
         exceptions, constrained, clocks, sdc, equiv, routing, power, coverage, gatesim, macros, ir, drc,
         mutants, rtl, goals, faults
   FAIL  record       14 of 18 items passed
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them): latency_spread_samples
         fail excepted_endpoints: 14562, recorded as 14544 (within 0.02)
         fail exceptions: 11, recorded as 7 (within 0.02)
         fail wire_length_um: 3.2192e+05, recorded as 3.287e+05 (within 6.57e+03)
   ERROR rebuilt      rebuilt.committed: there is no file views/cfr.lef
   N/A   lock (the clone had no locked limits beside it), frozen, antenna, levels
   SIGNOFF FAIL cfr (not signed off): 28 passed; failed: rebuilt, record

The two failures were the ones expected of this first run. The record check compared run 12 with run 10's figures
in runs/signoff.csv, and four moved:

* exceptions, 7 to 11, and excepted endpoints, 14,544 to 14,562: commit 2fbed43 bounds each crossing from its own
  clock's registers and adds the scan enable's bounds at the SE pins in shift (run 11, Exceptions by mode);
* wire length, 328,701 to 321,918 um (-2.1%): the RTL of af80ea3 and run 12's own placement and routing, with no ECO
  cells against the 265 that run 10's ECO changed;
* latency_spread_samples is a new figure of the locked limits (0).

The committed views did not exist yet, so the rebuilt check had nothing to compare. Both are answered below.

Figures of run 12, with run 10's for comparison:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (RTL 1d03ecd)
     - Run 12 (RTL af80ea3)
   * - setup slack, func SS
     - +9.2 ps
     - +14.0 ps
   * - hold slack, func and shift, SS / TT / FF
     - +15.2 / +12.5 / +9.0 ps
     - +14.9 / +7.7 / +2.2 ps
   * - setup slack, shift SS
     - +5,340.9 ps
     - +5,406.3 ps
   * - worst slew, SS
     - under 320 ps
     - 278.1 ps
   * - clock latency, skew, slew, port skew (clk, SS)
     - 345, 67, 30.4, 46 ps
     - 335, 55, 32.2, 31 ps
   * - cells synthesized (sign-off count)
     - 59,956
     - 60,144
   * - cell area, placed utilization of the core
     - 9,704.0 um², 61.3%
     - 9,606.3 um², 61.2%
   * - wire length, vias
     - 328,701 um
     - 321,918 um, 643,717 vias
   * - power on the workload (TT)
     - 46.4 mW
     - 46.25 mW, 32.46 mW in the SRAMs, 0.92 mW leakage
   * - static IR drop
     - 1.31%
     - 1.32% (9.21 mV)
   * - DRC deck, LVS trace
     - 0, clean
     - 0 (258 rules), clean
   * - exceptions, excepted of timed endpoints
     - 7, 14,544 of 35,904
     - 11, 14,562 of 35,929

The project's own checks
------------------------

``make signoff`` then ran ``scripts/report_latency.py`` and the own checks on the same build; all passed:

.. code-block:: text

   report_latency: PASS, latency 206 samples (limit 208) from run cfr
   check_reset_xprop: rtl PASS; ok   xprop_output_force_reset is caught
   [scan_shift_sim] PASS: 8 chains, 6946 scan flops
   check_scan_enable: 7081 test enable pins of scan flops and clock gates
   PASS setup: every test enable pin is timed from scan_en on its own clock
   PASS hold: every test enable pin is timed from scan_en on its own clock
   test_check_scan_enable: PASS, the check caught the broken constraints
   [check] SS: PASS, every item within 5.0 ps as the view is written (7 differences as constrained explained)
   [check] FF internal register to register hold, as constrained: block alone 2.2 ps, two instances at the top 2.9 ps,
           difference +0.7 ps
   [check] FF: PASS, every item within 5.0 ps as the view is written (5 differences as constrained explained)
   check_lef: OBS M1 ... M7: 1 shapes, bounding box (0.000 0.000) to (280.800 70.200)
   check_lef: GDS M2: 906723 shapes, 0 outside the obstructions and pins            (and so on M1 to M7)
   check_lef: PASS, size, pins, supply pins and obstructions agree with the DEF and the GDS
   check_abutment: south margin holds supply shapes: M1 VSS 4, M2 VSS 4, M3 VSS 40, M4 VSS 40, M5 VSS 40, M7 VDD 26,
                   M7 VSS 26, V0 VSS 2154, V1 VSS 5984, V2 VSS 120, V3 VSS 80, V4 VSS 80
   check_abutment: mirrored about x below (MX at 0 0): meet on no layer; nearest shapes across the seam 2.114 um apart
   check_abutment: PASS, nothing outside the die, no pin or signal shape in the margins, and the instances meet in
                   supply shapes only
   PASS placed utilization     60.79 % of the core, ceiling 75 %
   PASS register fanout        6744 datapath registers, 0 over 24 sinks, most 24
   PASS scan chains            6946 of 6946 flops on a chain

Each view check failed on run 11's views before the fixes of this run (run 11's record), and the three faults that
break one view each (``lef_m3_open``, ``gds_margin_wire``, ``liberty_slow_arcs``) run at the release. Before this
run they were tried by hand on run 11's views: the LEF without its M3 obstructions failed ``check_lef``, and the
Liberty view at SS with every delay 10% slower failed ``check_liberty_flat`` (5 min 38 s). The margin wire could not
be judged alone on run 11's GDS, which already had signal wires in the margins.

Clock insertion at the block's pins (``scripts/report_insertion.tcl``, one corner a session, 7_eco with its
parasitics), rising edge, min to max over the clock pins:

.. code-block:: text

   clk    SS 290.3 to 395.7 ps    TT 212.5 to 294.7 ps    FF 168.5 to 242.3 ps
   hclk   SS  70.4 to  85.3 ps    TT  51.7 to  62.8 ps    FF  40.9 to  49.8 ps

After the run
-------------

``make views`` copied the views into ``views/`` (commit 854312a). A whole sign-off run with ``--record`` on the same
build, from a clean clone of 854312a, then ended ``SIGNOFF PASS cfr: 30 passed; not applicable: frozen, antenna,
levels, record`` (lock and rebuilt passed) and wrote the 17 figures above into ``runs/signoff.csv`` (93ed781). Run 13
is the release sign-off of this build.

==================================================
Run 09: the frozen RTL from synthesis to GDS
==================================================

RTL 1d03ecd (the ingress sample reset and the packed loader arrays of run 07) through every stage in
``build/cfr``, 8 threads, with the flow as it stood at each stage:

* synthesis to the clock tree: flow 7f507ec;
* global route: commit 706f519 (capacity taken off M2 and M3, below); the first global route, with the flat
  0.25 of run 08, was stopped once run 08's detailed routing had shown where the time went;
* scan stitching was run again with commit dd3a2f0 (port buffers and the ``scan_en`` tree that run 08's
  sign-off asked for), then the tree, global route, detailed route, fill, final stage and GDS.

.. code-block:: text

   make route                    (synthesis to the tree, then stopped in global route)
   make route -o ... -o build/cfr/3_4_repair.odb     (from scan stitching, after commit dd3a2f0)
   signoff run signoff/cfr.toml --out build/signoff/cfr -j 8 --record      (at commit 43166f0)

Stages
------

.. code-block:: text

   59962 9.78E+03 cells
   [cfr] die 280.800 x 70.200 um, core 278.640 x 68.040 um at 1.080 um margin
   [cfr] utilization of the core: 51.8 %
   [cfr] after repair: worst slack 0.8 ps, total 0.0 ps
   [cfr] SLVT cells: 1491 of 62369 (2.4 %)
   [cfr] input port buffers: 92
   [cfr] buffers added by repair with scan_en free: 138
   [cfr] chain 0: clock clk, length 977, inverted yes         (seven chains of 976 or 977 on clk)
   [cfr] chain 7: clock hclk, length 105, inverted yes
   [cfr] tree repaired, ss: worst setup slack -3.9 ps, TNS -15.1 ps, worst hold slack 20.2 ps, TNS 0.0 ps
   [cfr] tree repaired, ff: worst setup slack 360.3 ps, TNS 0.0 ps, worst hold slack 9.8 ps, TNS 0.0 ps
   [cfr] global route repaired, ss: worst setup slack -14.6 ps, TNS -138.8 ps, worst hold slack 18.7 ps, TNS 0.0 ps
   [cfr] global route repaired, ff: worst setup slack 344.8 ps, TNS 0.0 ps, worst hold slack 9.6 ps, TNS 0.0 ps
   [INFO DRT-0267] cpu time = 05:26:04, elapsed time = 00:43:39, memory = 18013.27 (MB), peak = 20380.24 (MB)
   [cfr] detailed route violations: 0
   [cfr] final, ss: worst setup slack 8.8 ps, TNS 0.0 ps, worst hold slack 5.0 ps, TNS 0.0 ps
   [cfr] final, ff: worst setup slack 350.3 ps, TNS 0.0 ps, worst hold slack 2.9 ps, TNS 0.0 ps

Global-route capacity. In run 08 the detailed router took 86 minutes and left 16,875 markers after its first
pass, most of them on M2; 66% of the wire was on M2 and M3. With M2 0.6, M3 0.45, M4 0.3 and 0.15 above (commit
706f519), the global M2 demand fell from 186,695 to 121,763 and the router left 7,504 markers after the first
pass and finished in 44 minutes. Wire by layer after detailed routing:

.. list-table::
   :header-rows: 1

   * - Layer
     - Run 08 (um)
     - Run 09 (um)
   * - M2
     - 91,707
     - 65,905
   * - M3
     - 126,000
     - 108,245
   * - M4
     - 72,199
     - 84,839
   * - M5
     - 16,380
     - 34,340
   * - M6
     - 20,914
     - 32,407
   * - M7
     - 567
     - 2,505

SRAM paths at the final stage (``reports/6_final_sram_paths.txt``, worst over SS and FF): read-path setup slack
+506.1 to +591.8 ps, input hold slack +9.2 to +22.9 ps.

Own checks on the final database: ``scripts/check_floorplan.tcl`` passes (after commit 5cc019c, which follows
``scan_en`` and the chain links through buffers; before it the check failed on this database, see that commit),
with 61.21% of the core placed, all six macros upright on the south edge, 177 pins on their edges, supply pins on
M7, and 6,941 flops on eight chains. ``make scan_sim`` shifts through every chain of the final netlist in Icarus and
passes: 8 chains, 6,941 scan flops.

Sign-off
--------

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 168 s
           fail slew/func/SS: 122 pins over; worst g_coarse[0].u_alloc.cell_2320/A1 0.4098 ns (at most 0.32)
           fail slew/shift/SS: 122 pins over; worst g_coarse[0].u_alloc.cell_2320/A1 0.4098 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed, 170 s
           fail hold/shift/TT: -0.001433 ns (at least 0), scan_en to u_handshake.core_wdata[14]$_DFFE_PP__clone1_1/SE;
                1 of 21411 endpoints miss
           fail hold/shift/FF: -0.003088 ns (at least 0), scan_en to u_handshake.core_wdata[14]$_DFFE_PP__clone1_1/SE;
                1 of 21411 endpoints miss
   SIGNOFF FAIL cfr (not signed off): 10 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros,
   grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, record; open: slack, electrical

Every check in the "failed" list failed only on a pending row with nothing left under it (``record`` wrote its
first ``runs/signoff.csv``). So on this layout the gate-level simulation (22 of 22 runs, synthesized and final
netlists, three random starts and all ones), the RTL comparison, equivalence, crossings, DRC, LVS, routing and IR
drop pass. Two misses are left:

* 122 pins over the 320 ps slew limit at SS only, the worst 409.8 ps, on nets whose extracted load the estimate
  before routing did not show;
* one scan enable pin 1.4 ps (TT) and 3.1 ps (FF) short of hold in shift. Hold on ``scan_en`` paths is never
  repaired in the flow, whose constraints hold ``scan_en`` at 0.

Both are repaired by the ECO stage (commit 35c5d4c) in run 10.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack func SS / TT / FF
     - +8.8 / +254.4 / +345.6 ps
   * - setup slack shift SS
     - +5,361.8 ps
   * - hold slack func SS / TT / FF
     - +5.0 / +3.5 / +2.9 ps
   * - hold slack shift SS / TT / FF
     - +1.6 / -1.4 / -3.1 ps
   * - router and DRC violations
     - 0 and 0 (the deck on 47 of 232 windows)
   * - static IR drop
     - 1.31% (9.2 mV)
   * - power on the workload
     - 46.4 mW (32.5 mW of it the SRAMs' Liberty and stated power), leakage 0.94 mW
   * - clock latency, skew, slew, port skew
     - 345 ps, 67 ps, 30.4 ps, 46 ps
   * - utilisation, placed cells
     - 61.6%, 70,347 (with fill and taps)
   * - cell area, wire length
     - 9,684.7 um², 328,244 um
   * - synthesized cells, registers
     - 59,956, 6,314

Hand-off views. ``make handoff`` wrote the Liberty and SPEF views one corner a session, and copied the LEF,
netlist, SDC and GDS of the final stage into ``build/cfr/handoff/``:

.. code-block:: text

   [cfr] hand-off view, ss: worst setup slack 8.9 ps, TNS 0.0 ps, worst hold slack 11.3 ps, TNS 0.0 ps
   [cfr] hand-off view, tt: worst setup slack 254.5 ps, TNS 0.0 ps, worst hold slack 8.6 ps, TNS 0.0 ps
   [cfr] hand-off view, ff: worst setup slack 362.4 ps, TNS 0.0 ps, worst hold slack 5.2 ps, TNS 0.0 ps

These sessions read the functional SDC without the port drivers (as the views are written), so their hold figures
differ from sign-off's by a few ps.

Pictures: ``pictures/09-routed-1d03ecd.png`` (M2 to M7) and ``pictures/09-wire-density-1d03ecd.png`` (median
31.3%, 95th percentile 45.9%, highest 70.7% of the tracks in a tile on its worst layer; run 08 had 35.1%, 52.7% and
79.5%).

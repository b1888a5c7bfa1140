=====================================================
Run 08: first routed layout and whole sign-off run
=====================================================

Run 06's database (RTL 07d2933, flow 3eb5956 through global route, ``build/closed2``) was taken on through
detailed routing, fill, the final stage and the GDS merge with the flow of commit 7f507ec, then given to the whole
sign-off run in both modes at SS, TT and FF:

.. code-block:: text

   make BUILD_DIR=build/closed2 PLACED_CHECKPOINT=scratch/3_4_placed.odb gds   (THREADS=8)
   signoff run signoff/cfr.toml -D build=build/closed2 --out build/signoff/run08 -j 6

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16875.        (after the first pass)
   Total wire length on LAYER M2 = 91707 um.
   Total wire length on LAYER M3 = 126000 um.
   Total wire length on LAYER M4 = 72199 um.
   Total wire length on LAYER M5 = 16380 um.
   Total wire length on LAYER M6 = 20914 um.
   Total wire length on LAYER M7 = 567 um.
   [INFO DRT-0267] cpu time = 10:21:04, elapsed time = 01:26:21, memory = 18243.71 (MB), peak = 20607.31 (MB)
   [cfr] detailed route violations: 0

The router finished clean, but took 86 minutes at 8 threads, most of it in passes that cleared M2 spacing and
end-of-line markers: 66% of the wire is on M2 and M3, and M5 to M7 carry 12%. Commit 706f519 takes more global
route capacity off M2 and M3 for the next run.

Final stage (the flow's own extraction) and the SRAM paths (``reports/6_final_sram_paths.txt``):

.. code-block:: text

   [cfr] final, ss: worst setup slack 12.5 ps, TNS 0.0 ps, worst hold slack 1.4 ps, TNS 0.0 ps
   [cfr] final, ff: worst setup slack 347.5 ps, TNS 0.0 ps, worst hold slack 3.8 ps, TNS 0.0 ps
   macro                                        master                 read_setup   input_hold
   g_coarse\[0\].u_table.u_macro                fakeram7_256x32             476.1         19.1
   u_fine_delay.g_shallow.u_sram.u_macro        fakeregfile_64x64           601.0          9.2

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL cfr (not signed off): 10 passed; failed: equiv, structure, crossings, placement, macros, grid,
   routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks; open: gatesim, rtl, slack, electrical, record

Every check in the "failed" list failed only on its pending row, which had nothing left under it: those checks pass
on this layout. The figures (``build/signoff/run08/report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +12.5 / +261.0 / +349.1 ps
   * - hold slack, func and shift, SS / TT / FF
     - +1.4 / +2.4 / +3.8 ps
   * - setup slack, shift, SS
     - -115,043 ps
   * - router violations, DRC violations
     - 0, 0 (the deck ran on 47 of the die's 232 windows)
   * - static IR drop
     - 1.31% (9.2 mV)
   * - power on the workload
     - 46.3 mW, of it 32.5 mW in the SRAMs' Liberty and stated power
   * - clock latency, skew, slew
     - 348 ps, 70 ps, 44.5 ps
   * - utilisation, cells placed
     - 61.1%, 69,813 (with fill and taps)
   * - wire length
     - 325,599 um

What failed:

* **electrical and shift setup.** ``scan_en`` drives 7,067 pins straight from its port: 8,428 fF against 92 fF,
  274 ns of slew at the SE pins, and shift setup missed by 115 ns. The functional constraints hold ``scan_en`` at 0,
  and repair never saw the net. Nine AHB-Lite inputs met logic with no buffer. Commit dd3a2f0 buffers every input
  port and builds a ``scan_en`` tree at scan stitching.
* **gatesim and rtl.** These fail as in run 07 (DR-18, DR-19), and rtl now also differs because the RTL has moved
  on to commit 1d03ecd while this netlist is from 07d2933.
* **record.** No ``runs/signoff.csv`` yet.

DR-11 holds with 476 ps or more on every SRAM read path at SS (at least 90 ps asked), and DR-14 with hold at the
SRAM inputs of +9.2 ps or more, the worst over SS and FF. DR-7 is timed in shift, where it fails on the unbuffered
net above.

Pictures: ``pictures/08-routed-07d2933.png`` (M2 to M7 of the GDS) and ``pictures/08-wire-density-07d2933.png``
(share of tracks taken by signal wires in 4.32 um tiles, worst layer, blue under 20% to red over 80%; median 35.1%,
95th percentile 52.7%, highest 79.5%, the highest beside the macros' pin edges). Both are of this run's layout,
from ``flow/picture.py`` and ``flow/density.py`` (commit of this record).

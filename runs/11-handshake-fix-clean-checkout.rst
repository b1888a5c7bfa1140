===================================================================
Run 11: the handshake fix from a clean checkout, stopped in the ECO
===================================================================

RTL af80ea3 (the register handshake across short resets, DR-20 and DR-21) from a clean clone of commit 75a64bf into
an empty build folder, with no step by hand, through the final stage and into the ECO:

.. code-block:: text

   git clone <repository> && cd <clone> && ln -s <empty folder> build
   make signoff                       (THREADS = 8 from flow/config.mk)

The floorplan now takes the frozen outline from its settings; the ECO reads the final stage's parasitics and
repairs hold to 6 ps (Integration notes, Hold margin).

Stages
------

.. code-block:: text

   60150 9.81E+03 cells                                                      (synthesis, 2 min)
   [cfr] derived at 52 % starting utilization: die 280.800 x 70.200 um
   [cfr] die 280.800 x 70.200 um, core 278.640 x 68.040 um (frozen outline)
   [cfr] utilization of the core: 51.9 %
   [cfr] cloned 404 registers into 621 copies, at most 24 sinks each
   [cfr] after repair: worst slack -0.1 ps, total -0.1 ps                     (placement repair, 25 min)
   [cfr] SLVT cells: 860 of 62336 (1.4 %)
   [cfr] scan flops on clk: 6836
   [cfr] scan flops on hclk: 110
   [cfr] tree repaired, ss: worst setup slack -1.0 ps, TNS -3.9 ps, worst hold slack 16.4 ps, TNS 0.0 ps
   [cfr] tree repaired, ff: worst setup slack 354.5 ps, TNS 0.0 ps, worst hold slack 9.0 ps, TNS 0.0 ps
   [cfr] global route overflow: 0 in 5_1_congestion.rpt
   [cfr] global route repaired, ss: worst setup slack -13.5 ps, TNS -38.6 ps, worst hold slack 20.0 ps, TNS 0.0 ps
   [cfr] global route repaired, ff: worst setup slack 344.0 ps, TNS 0.0 ps, worst hold slack 10.0 ps, TNS 0.0 ps
   [INFO DRT-0267] cpu time = 12:35:51, elapsed time = 01:40:06, memory = 17577.80 (MB), peak = 20018.70 (MB)
   [cfr] detailed route violations: 0
   [cfr] final, ss: worst setup slack 3.9 ps, TNS 0.0 ps, worst hold slack 8.5 ps, TNS 0.0 ps
   [cfr] final, ff: worst setup slack 329.5 ps, TNS 0.0 ps, worst hold slack 2.8 ps, TNS 0.0 ps
   [cfr] 6_final g_fine\[1\].u_table.u_macro: read path setup slack 510.4 ps, input hold slack 13.4 ps   (worst SRAM)

The ECO
-------

.. code-block:: text

   [cfr] before the ECO, ss: worst setup slack 3.9 ps, TNS 0.0 ps, worst hold slack 8.5 ps, TNS 0.0 ps
   [cfr] before the ECO, ff: worst setup slack 329.5 ps, TNS 0.0 ps, worst hold slack 2.8 ps, TNS 0.0 ps
   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0039] Resized 3 instances.
   [INFO RSZ-0038] Inserted 9 buffers in 6 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 21 endpoints with hold violations.        (under the 6 ps margin, func)
   [INFO RSZ-0032] Inserted 17 hold buffers.
   [INFO RSZ-0046] Found 11 endpoints with hold violations.        (scan enable pins, shift arrival)
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [cfr] ECO cells added or resized: 31
   [cfr] ECO nets rerouted: 54
   [INFO DRT-0199]   Number of violations = 730.                    (after the second pass)
   [ERROR DRT-1231] Pin u_fine_detect.report_threshold\[14\]$_SDFF_PP0_/D does not have access point
   Error: eco.tcl, 103 DRT-1231

The ECO's detailed routing stopped in its third pass, 70 minutes in, on a pin whose net the ECO had not touched:
the legalization placed a new cell beside that flop, and its pin lost every access point. The run ends there, with
no ECO database, views or sign-off run. The router's first passes left 924 and then 730 markers around the 54
rerouted nets, against 1,355 and 1,007 in run 10, so the repair itself was small.

The fix for the next run is to destroy the wires of every net on a cell next to a new or moved ECO cell before the
ECO's global and detailed routing, or to catch DRT-1231, destroy the wires of the pin's net and route again.

The 6 ps margin cost 19 hold buffers, against 247 for run 10's 10 ps on run 09. The margin rests on the figure of 4 to
6 ps by which flat timing at a top read hold inside an ASAP7 block of this size worse than the block alone. The flat
timing check of the views (``scripts/check_liberty_flat.sh``) measured it for this block on run 11's final database:
two instances behind one BUFx12 on each clock had a worst internal hold at FF of +4.4 ps against +2.8 ps for the
block alone, 1.6 ps better, so the measured figure does not call for a margin. The top's clock nets in that run had
no wire parasitics.

Timing of the final database at the final constraints
-----------------------------------------------------

Sign-off's timing group was run on run 11's final database (before the ECO) with the constraints of commit 2fbed43,
to see what the ECO had to repair:

.. code-block:: text

   signoff run signoff/cfr.toml --only timing -D build=<run 11 build> -D final=6_final -j 6

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 61 pins over; worst g_coarse[0].u_alloc.cell_2320/A1 0.3489 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed
         fail hold/shift/SS: -0.004639 ns (at least 0), scan_en to u_handshake.core_wdata[12]$_DFFE_PP__clone1_1/SE;
              7 of 21424 endpoints miss
   PASS  parasitics, corners, exceptions, clocks, constrained, sdc
   figures: setup_slack_ns=0.003918 hold_slack_ns=-0.004666 timed_endpoints=35929 exceptions=11
            excepted_endpoints=14562

The slow pins are on the six nets, and the shift hold misses on the scan enable branches, that the ECO repaired
before it stopped.

Exceptions by mode
------------------

Run 10 counted 14,544 excepted endpoints under 7 exceptions, because the clock-to-clock bounds of the crossings took
in every scan flop and clock gate through ``scan_en``, which shift mode times on both clocks. The crossing bounds now
start at each clock's registers, and shift mode bounds ``scan_en``'s arrival from the other clock at the SE pins with
exceptions of its own. Sign-off's early run with these constraints on the scan-stitched database of RTL 1d03ecd
counted these endpoints for each exception:

.. list-table::
   :header-rows: 1

   * - Exception
     - func
     - shift
   * - max delay and hold false path, ``clk`` registers to ``hclk``
     - 35 and 35
     - 35 and 35
   * - max delay and hold false path, ``hclk`` registers to ``clk``
     - 62 and 62
     - 62 and 62
   * - max delay and hold false path from ``rst_n``
     - 1 and 1
     - 1 and 1
   * - max delay and hold false path, ``clk`` to the SE pins on ``hclk``
     - not set
     - 105 and 105
   * - max delay and hold false path, ``hclk`` to the SE pins on ``clk``
     - not set
     - 6,971 and 6,971

``scripts/check_scan_enable.tcl`` found a setup and a hold path from ``scan_en`` on its own clock at all 7,076 SE pins
of the scan flops and clock gates, and no hold path across the clocks. The 105 SE pins on ``hclk`` in the early run
became 110 scan flops on ``hclk`` once stitched in this run.

Reproduction and content records
--------------------------------

The RTL changed, so run 11 cannot repeat run 10's netlist. A clean checkout of the flow of run 10 (commit ff448a8,
RTL 1d03ecd, 8 threads) was run alongside and stopped in detailed routing to free memory: its synthesis gave the
59,962 cells of run 09, and its tree and global route printed run 09's figures to the tenth of a ps (tree repaired
-3.9 / 20.2 ps at SS, 9.8 ps hold at FF; global route repaired -14.6 / 18.7 ps at SS, 9.6 ps at FF). Its floorplan
database was byte-identical to the one written from the frozen outline in the settings.

The make ran once from the empty folder, with no ``-o``, and every stage ran once. The content records were not
changed: the reruns of runs 09 and 10 came from inputs that every stage reads (``flow/load.tcl`` and the
constraints) changing content, and from ``make -o``, which holds a stage while its records move on.

Views
-----

No views of the ECO database were built. The view checks were run on views that ``make handoff`` wrote from the
final database, and found three faults, all open: the Liberty views carried the constraints' output loads (fixed in
``flow/handoff.tcl`` at commit 011c8ca, not yet rebuilt), the LEF's obstructions are one rectangle per layer that
covers the signal and supply pins and leaves strips along the north and south edges open, and signal wires lie in
the 1.08 um margins of the long edges (78 nets at the south edge, 22 at the north). The shift constraints view
keeps the functional mode's case analysis on ``scan_en``, because ``flow/handoff_abstract.tcl`` reads the shift SDC on
top of the functional one.

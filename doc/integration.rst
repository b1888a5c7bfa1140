================================
rudderfish-cfr integration notes
================================

The ``cfr`` macro is placed eight times in a row on the transmit front-end chip, once per antenna path. Each instance
takes its samples from the band combiner on its west side and passes them to the predistorter on its east side. The
long north and south edges abut the neighbouring paths, so they carry no pins. The registers are reached from an
AHB-Lite bridge across the die.

Pins and edges
==============

All pins are on M4. The input stream, the AHB-Lite port, the clocks, the resets and scan are on the west edge, and the
output stream is on the east edge. Along the west edge, from south to north, the AHB-Lite port takes the lower 45% of
the edge, the clocks, ``rst_n`` and scan the next 15%, and the input stream the upper 40%. Both streams are placed in
bit order.

.. list-table::
   :header-rows: 1
   :widths: 30 10 34 26

   * - Pins
     - Edge
     - Budget at the pin
     - Driver and load
   * - ``s_axis_tdata``, ``s_axis_tvalid``
     - west
     - input delay 375 ps on ``clk``
     - BUFx2_ASAP7_75t_L, 2 fF
   * - ``m_axis_tdata``, ``m_axis_tvalid``
     - east
     - output delay 330 ps on ``clk``
     - 2 fF
   * - ``ahb_*`` inputs, ``ahb_hresetn`` included
     - west
     - input delay 1.2 ns on ``hclk``
     - BUFx2_ASAP7_75t_L
   * - ``ahb_*`` outputs
     - west
     - output delay 1.2 ns on ``hclk``
     - 10 fF
   * - ``clk``, ``hclk``, ``rst_n``
     - west
     - clocks, asynchronous reset
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - timed in ``shift`` only
     - 10 fF on ``scan_out``

The stream budgets are small because the combiner and the predistorter abut the block. In the block's constraints
the delays are referred to the mean arrival of the clock at the block's port registers. The ports are described in
the Interface, section Ports.

Clocks
======

``clk`` runs at 1.0625 GHz (941 ps) and ``hclk`` at 400 MHz (2.5 ns). The two are asynchronous, and the block needs
no phase relation between them. The register crossing does rely on their ratio. After a fabric reset the payload is
held for two ``hclk`` periods, which must cover the four ``clk`` periods that the core needs to see the request fall,
so the ``hclk`` period must be at least twice the ``clk`` period.

In scan shift both clocks run at 100 MHz and ``scan_en`` is 1. Chains 0 to 6 are clocked by ``clk`` and chain 7 by
``hclk``. In functional mode ``scan_en`` must be tied to 0.

Both clocks must run while their resets are asserted, because the flops have synchronous resets.

Resets
======

The two resets are independent. Apart from their overlap at power-up, described below, the block needs no order
between them.

* ``rst_n`` is the core reset from the radio's reset controller. It is asynchronous at the pin and synchronized
  inside. Hold it low for at least the minimum length given in the Specification, section Resets, with ``clk``
  running.
* ``ahb_hresetn`` is the AHB bus reset, synchronous to ``hclk`` and timed like the other AHB inputs. One ``hclk``
  edge with it low resets the fabric logic.

At power-up, assert both, and hold ``ahb_hresetn`` low for at least three ``hclk`` edges while ``rst_n`` is low and
``clk`` is running. No access may start before then, because the synchronizers of the register crossing have no reset
and only become defined through the resets of both sides. Either reset can then be released first. After ``rst_n``
rises, register accesses end with ERROR until the core has recovered, so software should read ID until it ends OKAY
before it programs the block. The block then runs in bypass with both thresholds at 0xFFFF. Software loads the pulse
tables, writes the thresholds and clears CONTROL.BYPASS. The Interface, section Pulse tables, gives the order of
these steps.

A core reset alone restarts the datapath and returns the registers to their reset values. The output then
carries zeros for as many valid samples as the latency. A fabric reset alone leaves the datapath and its
settings running.

Latency
=======

The latency is 206 valid samples, constant for any valid pattern and within the limit of 208. At the radio's sample
rate of 983.04 Msps, 206 samples are 209.6 ns. The output's valid pattern repeats the input's pattern a fixed number
of ``clk`` cycles later.

The figure handed to the top is the one that the testbench measures, which it prints as ``FIGURE latency_samples``.
``scripts/report_latency.py`` reads it from the report of a sign-off run whose testbench passed, checks it against
the limit, and writes it to ``build/cfr/handoff/latency.txt`` together with the run and the commit that it matches.

Power
=====

The block's power pins are the VDD and VSS straps on M7, which run north to south across the full height. The chip
grid lands on them from above. Inside the block, M5 and M6 straps and the M1 and M2 rails carry the supply to the
cells, and a macro grid joins the SRAMs' M4 power pins to M5. The positions and widths of the straps are in the LEF
abstract.

Static IR drop inside the block is held to 3% of the supply on each rail, measured from the M7 pins. The drop of the
chip grid above the pins adds to it, so the chip's budget must allow for the block's 3%. The analysis takes the
SRAMs at 8.8 mW in all (1.2 mW for each 256x32 macro and 2.0 mW for each two-port macro) and the logic at the activity
of the testbench's workload run.

Hand-off views
==============

``make handoff`` builds the hand-off views from the final database into ``build/cfr/handoff/``. Each timing view is
written in an OpenROAD session with its corner alone, because with several corners loaded every view gets the slow
corner's clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - View
     - File
     - Built from
   * - GDS
     - ``cfr.gds``
     - the final DEF, with the kit's cell layouts merged; the SRAMs are outlines with pins (the kit ships no GDS
       for them)
   * - LEF abstract
     - ``cfr.lef``
     - the final database, with pins, M7 supply pins and obstructions
   * - Liberty
     - ``cfr_ss.lib``, ``cfr_tt.lib``, ``cfr_ff.lib``
     - timing model of the routed block with extracted parasitics, one corner a session
   * - SPEF
     - ``cfr_ss.spef``, ``cfr_tt.spef``, ``cfr_ff.spef``
     - extraction of the routed database
   * - netlist
     - ``cfr.v``
     - the final netlist with scan chains, clones and hold buffers, as sign-off checks it
   * - SDC
     - ``cfr.sdc``
     - the functional constraints as written by the final stage; ``constraints/cfr_shift.sdc`` gives shift mode

Figures in the Liberty view that depend on the SRAM timing rest on a typical-only SRAM model and are estimates.

Measured results
================

The figures below come from the whole sign-off runs of run 09 (RTL 1d03ecd, sign-off at commit 43166f0) and of run
10, the timing ECO on it, which ends SIGNOFF PASS (sign-off at commit f13e677); the README keeps the table of every
target, and ``runs/runs.rst`` the records. The hand-off views are of run 10's database.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Target
     - Measured
   * - latency (valid samples)
     - limit 208
     - 206 in every run
   * - throughput in the workload (ppm)
     - 1,000,000
     - 1,000,000
   * - input duty in the workload (ppm)
     - at least 925,000
     - 925,074
   * - die
     - 4:1, 52% starting utilization
     - 280.80 x 70.20 um, 51.8%, frozen with the RTL at commit 1d03ecd
   * - setup at SS, ``clk`` and ``hclk``
     - 941 ps and 2.5 ns
     - +9.2 ps, the worst over both clocks (run 10)
   * - hold, functional and shift modes, at SS, TT and FF
     - no violations
     - +15.2, +12.5 and +9.0 ps (run 10)
   * - SRAM read paths at SS
     - at least 90 ps of slack
     - +506.1 ps or more (run 09)
   * - static IR drop
     - at most 3% per rail
     - 1.31%
   * - power on the workload
     - reported
     - 46.4 mW
   * - SLVT share of cells
     - at most 28%
     - 2.4%
   * - datapath register fanout after placement
     - at most 24 sinks
     - 24
   * - DRC and LVS
     - clean
     - 0 deck violations on 47 of 232 windows; LVS traced clean (the kit has no LVS deck)

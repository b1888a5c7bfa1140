================================
rudderfish-cfr integration notes
================================

The ``cfr`` macro is placed eight times in a row on the transmit front-end chip, once per antenna path. Each instance
takes its samples from the band combiner on its west side and passes them to the predistorter on its east side. The
long north and south edges abut the neighbouring paths, so they carry no pins. The registers are reached from an
AHB-Lite bridge across the die.

Every figure below names the run that made it. The routed block of RTL af80ea3 before the timing ECO is the same
in runs 12, 14, 16, 19 and 20, byte for byte. Run 17 applied the timing ECO to it with a hold margin of 6 ps inside
the block, and run 18 built the hand-off views from that database and ran the whole sign-off on it. Runs 19 and 20,
each one ``make signoff`` from a clean checkout into an empty folder (of release 1.1 and of release 1.2), built the
same ECO database, pictures and views byte for byte, so run 18's figures are also theirs. Run 20 is the sign-off of
release 1.2. Earlier runs are named where a figure comes from them. Figures that depend on the SRAM timing rest on a
typical-only SRAM model and are estimates.

Views
=====

``make handoff`` builds the views from the database that sign-off judges (``build/cfr/7_eco.odb``), and
``make views`` copies the text views into ``views/``. The sign-off run compares each committed view with the one
just built. Each timing view is written in an OpenROAD session with its corner alone and from constraints without a
driving cell on any input, so that no arc carries the driver's delay and the fast view has the fast clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - View
     - File
     - Content
   * - LEF abstract
     - ``views/cfr.lef``
     - 280.80 x 70.20 um, signal pins on M4, VDD and VSS pins on M7, obstructions on M1 to M7
   * - Liberty
     - ``views/cfr_ss.lib``, ``cfr_tt.lib``, ``cfr_ff.lib``
     - timing model of the routed block with extracted parasitics, one corner each
   * - SDC
     - ``views/cfr_func.sdc``, ``cfr_shift.sdc``
     - the block's constraints of both modes, as read on the routed block
   * - latency
     - ``views/latency.txt``
     - the latency that the testbench measured, with the sign-off run and commit that it matches
   * - netlist
     - ``build/cfr/handoff/cfr.v``
     - the sign-off netlist with scan chains, register copies and hold buffers
   * - SPEF
     - ``build/cfr/handoff/cfr_ss.spef`` and the TT and FF files
     - extraction of the routed block; the kit has one set of extraction rules, so the three files are equal
   * - GDS
     - ``build/cfr/handoff/cfr.gds``
     - the routed block with the kit's cell layouts; the SRAMs are outlines with pins, since the kit has no GDS
       for them

The netlist, SPEF and GDS are not committed; ``make handoff`` builds them (run 18: netlist 9.3 MB, each SPEF 97 MB,
GDS 97 MB), and the sign-off run of the same build judged the GDS (DRC deck, LVS trace) and the parasitics
(timing, slew and capacitance). The views in ``views/`` are those of run 18. The checks of ``make check_views``
pass on them (runs 18, 19 and 20): the Liberty views agree with flat timing within 5 ps at SS and FF as written, the
LEF agrees with the database and the GDS, and two instances abut as described under Abutment below.

Pins and edges
==============

All signal pins are on M4. The input stream, the AHB-Lite port, the clocks, the resets and scan are on the west edge,
and the output stream is on the east edge. Along the west edge, from south to north, the AHB-Lite port takes the lower
45% of the edge, the clocks, ``rst_n`` and scan the next 15%, and the input stream the upper 40%. Both streams are
placed in bit order.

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
no phase relation between them. The register crossing does rely on their ratio: every ``hclk`` cycle must last from
two to four ``clk`` periods. After a fabric reset the payload is held for two ``hclk`` periods, and these must cover
the four ``clk`` periods that the core needs to see the request fall, which sets the lower bound. The waits of the
handshake after a reset (eight ``clk`` cycles of the fabric's quiet level, three ``hclk`` edges after a fabric reset)
are sized for the nominal ratio of 2.66, which sets the upper bound: with slower ``hclk`` a second core reset during
the recovery from a first can let a write be performed and still end with ERROR. In run 21 that happened from 6.5
``clk`` periods on, and in none of the 7,168 cases from 2 to 6.

Both clocks have their own tree inside the block, balanced from the pin. Balance the top's tree to the insertion
delay below, which is the delay from the pin to the clock pins of the registers and SRAMs.

.. list-table:: Clock insertion delay, pin to clock pins, rising edge, min to max over the clock pins
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 290 to 396 ps
     - 212 to 293 ps
     - 168 to 241 ps
   * - ``hclk``
     - 71 to 85 ps
     - 52 to 63 ps
     - 41 to 50 ps

The figures come from ``make insertion_report`` (``scripts/report_insertion.tcl``) on run 18's ECO database with
its parasitics, one corner a session, and include the 5% early and late derates. Sign-off's clock check gives the
mean arrival at the port registers: 335, 247 and 198 ps on ``clk`` and 78, 57 and 45 ps on ``hclk`` at SS, TT and
FF (run 18). The spread on ``clk`` also holds the SRAMs, which the tree clocks from buffers beside its leaves.

Port timing
===========

Run 18's sign-off met every port budget at SS, TT and FF in both modes. In flat timing of run 18's ECO database
against the budgets, with the constraints' derates and drivers, a top that reads the Liberty views sees the stream
inputs 25.0 ps optimistic in setup and 23.3 ps in hold at SS (5.0 ps in hold at FF), and the AHB inputs 12.6 ps and
11.6 ps at SS, because the views carry no derate and their pins see no port net; leave that margin on the block's
inputs. Without the derates and drivers, as the views are written, every group agrees within 2.5 ps.

Hold margin inside the block
============================

The timing ECO repairs hold inside the block to a margin of 6 ps at SS and FF. Keep that margin in mind when the
top is timed flat. The sign-off tool's notes for this kit (``signoff help closing``, ASAP7 at 20,000 cells and more)
report that flat timing of a top of 160,000 cells read hold inside a block 4 to 6 ps worse than the block alone,
and advise keeping that margin in the block. The block's own flat check does not reproduce that figure. Its top
drives each clock of two instances from one BUFx12 without wire parasitics and has no clock tree of its own, and it
reads internal hold at FF about the same as the block alone: +5.4 ps against +5.2 ps (run 18), and +2.9 ps against
+2.2 ps before the margin was kept (run 12).

The repair is timed on the parasitics of the routed block before the ECO, and the whole block is then routed again,
so the margin left is a little under 6 ps. The block's worst internal hold is +5.2 ps at FF and +16.8 ps at SS (run
18). The margin cost 23 hold buffers (run 17). The earlier stages repair to 10 ps, since detailed routing takes some
of it: 7.7 ps in run 12 (+9.9 ps at global route, +2.2 ps after).

Resets and programming
======================

The two resets are independent. Apart from their overlap at power-up, described below, the block needs no order
between them.

* ``rst_n`` is the core reset from the radio's reset controller. It is asynchronous at the pin and synchronized
  inside. Hold it low for at least the minimum length given in the Specification, section Resets, with ``clk``
  running.
* ``ahb_hresetn`` is the AHB bus reset, synchronous to ``hclk`` and timed like the other AHB inputs. One ``hclk``
  edge with it low resets the fabric logic.

At power-up, assert both, and hold ``ahb_hresetn`` low for at least three ``hclk`` edges while ``rst_n`` is low and
``clk`` is running. No access may start before then, because the synchronizers of the register crossing have no reset
and only become defined through the resets of both sides. Either reset can then be released first.

Program the block as follows.

#. After ``rst_n`` rises, register accesses end with ERROR until the core has recovered, which waits for
   ``ahb_hresetn`` if that rises later. Read ID until the read ends OKAY.
#. The block now runs in bypass with both thresholds at 0xFFFF. Load the pulse tables while BYPASS is 1.
#. Write the two thresholds.
#. Clear CONTROL.BYPASS.

The Interface, section Pulse tables, gives the details of these steps. A core reset alone restarts the datapath and
returns the registers to their reset values. The output then carries zeros for as many valid samples as the latency.
A fabric reset alone leaves the datapath and its settings running.

Scan
====

The block has eight scan chains, seven on ``clk`` and one on ``hclk``, stitched by placement after the flops were
swapped for scan flops. In shift both clocks run at 100 MHz and ``scan_en`` is 1. In functional mode ``scan_en`` must
be tied to 0. ASAP7's scan flop has only an inverted output, so each flop inverts the data it shifts, and a chain of
odd length delivers its input inverted. The chains hold 6,946 flops in all.

.. list-table:: Scan chains (run 18)
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chain
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``clk``
     - 977
     - inverted
   * - 1
     - ``clk``
     - 976
     - same polarity
   * - 2
     - ``clk``
     - 977
     - inverted
   * - 3
     - ``clk``
     - 976
     - same polarity
   * - 4
     - ``clk``
     - 977
     - inverted
   * - 5
     - ``clk``
     - 976
     - same polarity
   * - 6
     - ``clk``
     - 977
     - inverted
   * - 7
     - ``hclk``
     - 110
     - same polarity

``scan_en`` is timed in shift mode at every scan flop and clock gate against that register's own clock, with the
tester's arrival 2 ns after each clock edge. The scan shift simulation of run 18 shifted a pattern through every chain
of the sign-off netlist.

Latency
=======

The latency is 206 valid samples, constant for any valid pattern and within the limit of 208. At the radio's sample
rate of 983.04 Msps, 206 samples are 209.6 ns. The output's valid pattern repeats the input's pattern a fixed number
of ``clk`` cycles later.

The figure handed to the top is the one that the testbench measures in every run, which it prints as
``FIGURE latency_samples``. ``scripts/report_latency.py`` reads it from the report of the sign-off run, checks that it
is within the limit and the same in every run, and writes ``build/cfr/handoff/latency.txt`` with the run and the
commit that it matches, which ``make views`` copies to ``views/``.

Power
=====

The block's power pins are the VDD and VSS straps on M7, which run north to south across the full height. The chip
grid lands on them from above. Inside the block, M5 and M6 straps and the M1 and M2 rails carry the supply to the
cells, and a macro grid joins the SRAMs' M4 power pins to M5.

Run 18 drew 46.25 mW on the testbench's workload at TT, 32.46 mW of it in the SRAMs and 0.92 mW of leakage, all on
the one VDD rail; the clock tree took 5.62 mW. Its static IR drop was 1.32% (9.21 mV) of the supply, worst at the fine
delay line's SRAM. The analysis takes the SRAMs at 8.8 mW in all
(1.2 mW for each 256x32 macro and 2.0 mW for each two-port macro) and the logic at the activity of the workload.

Static IR drop inside the block is held to 3% of the supply on each rail, measured from the M7 pins. The drop of the
chip grid above the pins adds to it, so the chip's budget must allow for the block's 3%.

Abutment
========

The long edges carry no pins. The M1 and M2 rails run east to west along every row and end at the core, 1.08 um
inside the die. The M7 supply pins run north to south from 1.071 um to 69.129 um at a 10.8 um pitch, 26 for each of
VDD and VSS, so the same pattern repeats in every instance of the row, and no supply shape reaches the long edges.
Global routing puts an obstruction on M2 to M7 over the 1.08 um margin of each long edge, so that no signal wire
of the block lies there. In the GDS of run 18's ECO database no shape lies outside the die, the margins hold supply
shapes only (the rails' ends and vias, the M3 to M5 strap ends and the M7 pins), and two instances placed as in the
row (translated, or mirrored about either long edge) meet in no shape: the nearest approach across the seam is
2.114 um, on M5. The LEF's obstructions cover the whole die on M1 to M7 and leave open only the signal pins on M4
and the supply pins on M7, so a top router treats the block as full on every layer that it uses.

=====================================================================
Run 18: views and the whole sign-off with 6 ps of hold margin kept
=====================================================================

Release 1.0 repaired hold inside the block to 0 ps, and its worst internal hold at FF was +2.2 ps. The sign-off
tool's notes for this kit (``signoff help closing``, ASAP7 at 20,000 cells and more) report that flat timing at a
top read hold inside a block 4 to 6 ps worse than the block alone, and advise keeping that margin in the block. The
block's own flat check drives two instances from one BUFx12 on each clock and has no top clock tree, so it does not
test that figure. Commit 5a2655b therefore sets ``ECO_HOLD_MARGIN`` to 6 ps and ``ECO_ROUTE`` to ``full``,
the settings with which run 17 had built an ECO database from run 16's routed block (23 hold buffers, a full
reroute, 0 router and 0 deck violations).

Run 18 takes that database as it is. In a clone of 5a2655b on run 17's build, only the hand-off stages ran, since
the ECO's settings now equal those of run 17 and the views' headers name run 18:

.. code-block:: text

   make views THREADS=8                       # 10:50 to 10:53, hand-off views only
   make signoff THREADS=8 SIGNOFF_FLAGS=--release    # clone of 7246fab, which commits those views
   make sram_report insertion_report THREADS=8       # clone of 22a006e, reports only

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  slack        36 of 36 items passed, 189 s
   PASS  faults       8 of 8 items passed, 418 s
   PASS  record       19 of 19 items passed, 0 s
   figures: cell_area_um2=9607.9 wire_length_um=3.2202e+05 power_mw=46.254 period_ns=0.941
            setup_slack_ns=0.014888 hold_slack_ns=0.005245 timed_endpoints=35929 exceptions=11
   SIGNOFF PASS cfr: 31 passed; not applicable: frozen, antenna, levels

The record check compared run 18 with run 16's figures in ``runs/signoff.csv`` and passed, since every figure
moved by less than 2% (a slack by less than 2% of the period). A second whole sign-off run of the same build, with
``--record`` and without the release bars (which refuse to record), passed 30 checks and wrote run 18's figures
into ``runs/signoff.csv`` (commit fdcd65e). The project's own checks passed: the scan shift
simulation (8 chains, 6,946 flops), the scan-enable check and its failing test, the four-state reset check, the
three view checks and the floorplan check. The make ended with status 0 at 11:42 after 43 minutes.

.. list-table:: Run 18 against run 16 (sign-off figures)
   :header-rows: 1

   * - Figure
     - Run 16 (0 ps margin)
     - Run 18 (6 ps margin)
   * - setup slack, func SS / TT / FF
     - +14.0 / +263.1 / +368.9 ps
     - +14.9 / +263.1 / +368.7 ps
   * - hold slack, SS / TT / FF (both modes)
     - +14.9 / +7.7 / +2.2 ps
     - +16.8 / +9.5 / +5.2 ps
   * - setup slack, shift SS
     - +5,406.3 ps
     - +5,416.7 ps
   * - placed cells, cell area
     - 69,248, 9,606.3 um²
     - 69,271, 9,607.9 um²
   * - wire length, vias
     - 321,918 um, 643,717
     - 322,024 um, 643,823
   * - clock skew, clock slew (TT), port skew func / shift (SS)
     - 55 ps, 32.2 ps, 27 / 31 ps
     - 57 ps, 31.8 ps, 26 / 32 ps
   * - power at TT, IR drop
     - 46.25 mW, 1.32%
     - 46.25 mW, 1.32%

The flat check of the views reads internal hold at FF +5.2 ps for the block alone and +5.4 ps for two instances.
The SRAM report of the ECO database (``make sram_report``) gives read-path setup slack of +506.4 ps or more and
input hold slack of +10.5 ps or more, against +505.7 ps and +10.8 ps at the final stage, because the full reroute
changes the wires around the SRAMs too.

What failed on the way
----------------------

The first attempt to build the SRAM report on this build started global placement again, although no input had
changed. It was stopped 30 seconds in, before it had written anything. The cause was the Makefile's empty
``.SECONDARY``, which makes every file intermediate: a new target whose records are shared with earlier stages
then makes GNU make run those stages again. ``.NOTINTERMEDIATE`` keeps every file without that effect (commit
bffaaad), and the content-records check in CI now covers a new stage added to a built one and fails on the old rule.
While this was traced with stand-in tools on a hard-linked copy of the build, the logs of run 17's stages from
global placement to the ECO were overwritten in the build folder; run 17's record keeps the ECO's lines.

Run 18 reused run 17's ECO database, so it is not a build from a clean checkout. Run 19 is that build.

====
Runs
====

Each row is a run of the flow that decided something. The RTL commit names the RTL; the flow is the one
committed with the run's record. Timing is at SS with scan flops, clock gates, 5% OCV and
uncertainty, parasitics estimated from placement unless the stage says otherwise. Area is the standard-cell area
after the last stage reached, macros excluded.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 01
     - bf586d6
     - synthesis
     - not timed
     -
     -
     -
     -
     - 60,777 / 56,445
     - 8,070.5 / 7,498.0
     - 01-synthesis-allocator-count.rst
   * - 02
     - 7569994
     - placement and repair
     - -147.7
     - -4,360.1
     - not run
     - not run
     - not run
     - 58,944
     - 10,401 (with macros)
     - 02-place-interpolator-input.rst
   * - 03
     - 07d2933
     - placement and repair
     - -101.7
     - -867.5
     - not run
     - not run
     - not run
     - 62,140
     - 10,811 (with macros)
     - 03-place-allocator-crowding.rst
   * - 05
     - 07d2933
     - placement and repair
     - -0.7
     - -0.7
     - not run
     - not run
     - not run
     - 61,981
     - 10,830 (with macros)
     - 05-place-closed.rst
   * - 06
     - 07d2933
     - global route (0 overflow) and its repair
     - -0.7 placed, -59.6 after the tree, -4.4 after global route repair
     - -0.7 placed, -60.1 after the tree, -19.4 after global route repair
     - +18.6 (SS), +9.5 (FF) after global route repair
     - 0
     - not run
     - 61,980
     - 10,829 (with macros, placed)
     - 06-clone-synchronizers-tree.rst
   * - 07
     - 07d2933, then 1d03ecd
     - sign-off logic checks on run 06's global route netlist, then on run 09's placement
     - not timed
     -
     -
     -
     -
     - 61,980 / 62,369
     -
     - 07-logic-checks-random-start.rst
   * - 08
     - 07d2933
     - GDS (run 06 routed) and the whole sign-off run
     - +12.5 (sign-off, func); shift -115,043 (unbuffered scan_en)
     - 0 (func)
     - +1.4 (SS), +3.8 (FF), sign-off
     - 0
     - 0 router, 0 deck
     - 69,813 placed with fill
     - 9,591
     - 08-first-routed-signoff.rst
   * - 09
     - 1d03ecd
     - GDS and the whole sign-off run
     - +8.8 (sign-off, func SS)
     - 0
     - +2.9 func FF; -3.1 shift FF (one scan enable pin)
     - 0
     - 0 router, 0 deck
     - 70,347 placed with fill
     - 9,685
     - 09-frozen-rtl-full-run.rst
   * - 10
     - 1d03ecd
     - timing ECO on run 09, whole sign-off run: SIGNOFF PASS
     - +9.2 (sign-off, func SS)
     - 0
     - +9.0 (FF), +15.2 (SS), both modes
     - 0
     - 0 router, 0 deck
     - 70,609 placed with fill
     - 9,704
     - 10-eco-signoff.rst
   * - 11
     - af80ea3
     - clean checkout to the final stage; ECO stopped in detailed routing (DRT-1231)
     - +3.9 (final stage, SS)
     - 0
     - +2.8 (final stage, FF)
     - 0
     - 0 router (final stage)
     - not counted
     - not counted
     - 11-handshake-fix-clean-checkout.rst
   * - 12
     - af80ea3
     - clean checkout to the ECO database, views and the whole sign-off run (rebuilt and record failed as expected:
       no committed views yet, figures moved from run 10)
     - +14.0 (sign-off, func SS)
     - 0
     - +2.2 (sign-off, FF), both modes
     - 0
     - 0 router, 0 deck
     - 69,248 placed with fill
     - 9,606
     - 12-clean-checkout-signoff.rst
   * - 13
     - af80ea3
     - release sign-off of run 12's build (make signoff with --release): SIGNOFF PASS, release 1.0 at 93ed781
     - +14.0 (sign-off, func SS)
     - 0
     - +2.2 (sign-off, FF), both modes
     - 0
     - 0 router, 0 deck
     - 69,248 placed with fill
     - 9,606
     - 13-release-1.0.rst
   * - 14
     - af80ea3
     - one make signoff with --release from a clean checkout of 956bc68 into an empty folder: run 12's database
       byte for byte; sign-off stopped after rebuilt failed on the two SDC views (date line, derate order)
     - +14.0 (final stage, SS)
     - 0
     - +2.2 (final stage, FF)
     - 0
     - 0 router
     - 69,248 placed with fill
     - 9,606
     - 14-release-clean-checkout.rst
   * - 15
     - af80ea3
     - release sign-off of run 14's build at f836d1c (make signoff with --release): SIGNOFF PASS with rebuilt 6/6, faults 8/8 and record 19/19; own checks pass; release 1.0 at f836d1c, moved to a7266d3 by run 16
     - +14.0 (sign-off, func SS)
     - 0
     - +2.2 (sign-off, FF), both modes
     - 0
     - 0 router, 0 deck
     - 69,248 placed with fill
     - 9,606
     - 14-release-clean-checkout.rst
   * - 16
     - af80ea3
     - one make signoff with --release from a clean checkout of a7266d3 into an empty folder: every stage, the ECO,
       the views, SIGNOFF PASS with rebuilt 6/6, faults 8/8 and record 19/19, own checks pass; run 12's database
       and views byte for byte; release 1.0 at a7266d3
     - +14.0 (sign-off, func SS)
     - 0
     - +2.2 (sign-off, FF), both modes
     - 0
     - 0 router, 0 deck
     - 69,248 placed with fill
     - 9,606
     - 16-release-one-make-signoff.rst
   * - 17
     - af80ea3
     - experiment on run 16's database: the ECO with a 6 ps hold margin and ECO_ROUTE=full adds 23 hold buffers
       and routes the whole block again to 0 violations; sign-off checks of timing, routing, DRC, LVS, equivalence
       and gate-level simulation pass (partial run); not the signed-off database
     - +14.9 (sign-off, func SS)
     - 0
     - +5.2 (sign-off, FF)
     - 0
     - 0 router, 0 deck
     - 69,271 placed with fill
     - 9,608
     - 17-eco-full-reroute.rst
   * - 18
     - af80ea3
     - hand-off views and the whole sign-off with --release on run 17's ECO database, with the 6 ps hold margin
       now committed: SIGNOFF PASS with rebuilt 6/6, faults 8/8 and record 19/19 against run 16's figures, own
       checks pass
     - +14.9 (sign-off, func SS)
     - 0
     - +5.2 (sign-off, FF), both modes
     - 0
     - 0 router, 0 deck
     - 69,271 placed with fill
     - 9,608
     - 18-hold-margin-views-signoff.rst
   * - 19
     - af80ea3
     - one make signoff with --release from a clean checkout of 7246fab into an empty folder: every stage, the ECO
       with the 6 ps hold margin and its full reroute, the views, SIGNOFF PASS with rebuilt 6/6, faults 8/8 and
       record 19/19, own checks pass; run 16's final database and run 17's ECO database byte for byte; release
       1.1 at 7246fab
     - +14.9 (sign-off, func SS)
     - 0
     - +5.2 (sign-off, FF), both modes
     - 0
     - 0 router, 0 deck
     - 69,271 placed with fill
     - 9,608
     - 19-release-1.1-one-make-signoff.rst
   * - 20
     - af80ea3
     - one make signoff with --release from a clean checkout of 7eb6011 (with .NOTINTERMEDIATE) into an empty
       folder: every stage, the ECO, the views, SIGNOFF PASS with rebuilt 6/6, faults 8/8 and record 19/19, own
       checks with the SRAM and insertion reports pass; run 19's final and ECO databases byte for byte; release
       1.2 at 7eb6011
     - +14.9 (sign-off, func SS)
     - 0
     - +5.2 (sign-off, FF), both modes
     - 0
     - 0 router, 0 deck
     - 69,271 placed with fill
     - 9,608
     - 20-release-1.2-one-make-signoff.rst

Run 04 (``04-mutants.rst``) records the mutant check and the tests it led to.

Run 21 (``21-interface-probes.rst``) records the interface probes on the RTL of commit 8e41fdb: wait states at the
nominal clocks, the access right after setting BYPASS, and a write across two close core resets over the ratio of
the clocks. It has no layout.

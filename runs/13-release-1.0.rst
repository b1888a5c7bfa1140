======================================
Run 13: the release sign-off of run 12
======================================

Later note: release 1.0 moved to commit f836d1c, which runs 14 and 15 signed off from a clean checkout
(``14-release-clean-checkout.rst``). Run 14 found that the committed SDC views could not be rebuilt equal, since
``write_sdc`` writes the date and orders some derates by a hash table; this run compared run 12's views with
themselves and could not show it.

This run signed off commit 93ed781 (RTL af80ea3) as release 1.0. It is ``make signoff`` with the release bars, in
a clean clone of that commit whose build folder is run 12's:

.. code-block:: text

   git clone <repository> && cd <clone> && ln -s <run 12's build folder> build
   make signoff SIGNOFF_FLAGS=--release          (THREADS = 8 from flow/config.mk)

Every stage's content records matched, so make reran no stage and went straight to the sign-off run: the commits
between run 12's flow (0ee3b6f) and 93ed781 change only the committed views, the record of figures, the faults'
helper, the README and the documents, which no stage reads. Run 12 built the database from a clean checkout into an
empty folder. Between run 12's first sign-off run and this one, two steps were taken on the same build:
``make views`` copied the hand-off views into ``views/`` (854312a), and a whole sign-off run with ``--record``,
from a clean clone of 854312a, ended SIGNOFF PASS and wrote ``runs/signoff.csv`` (93ed781).

Sign-off
--------

.. code-block:: text

   signoff run signoff/cfr.toml -D final=7_eco --out build/signoff/cfr -j 8 --release

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
         views/cfr.lef equals build/cfr/handoff/cfr.lef
         views/cfr_ss.lib 0 entries differ from build/cfr/handoff/cfr_ss.lib      (and cfr_tt.lib, cfr_ff.lib)
         views/cfr_func.sdc equals build/cfr/handoff/cfr_func.sdc                 (and cfr_shift.sdc)
   PASS  size, placement, structure, grid, design, crossings, lvs, parasitics, electrical, slack, corners, bench,
         macros, power, coverage, routing, equiv, gatesim, ir, exceptions, constrained, clocks, sdc, drc, mutants,
         rtl, goals
   PASS  faults       8 of 8 items passed, 661 s
         latency_over_limit     exited with 1 and printed 'exceeds the limit of 208'
         latency_varies         exited with 1 and printed 'latency changes between bench runs'
         ahb_response_no_reset  exited with 1 and printed 'check_reset_xprop: rtl FAIL'
         register_fanout_25     exited with 1 and printed 'FAIL register fanout'
         gds_margin_wire        exited with 2 and printed 'check_abutment: FAIL'          (release)
         lef_m3_open            exited with 2 and printed 'check_lef: FAIL'               (release)
         scan_link_cut          exited with 1 and printed 'is cut at'                     (release)
         liberty_slow_arcs      exited with 2 and printed 'check_liberty_flat: FAIL'      (release)
   PASS  record       19 of 19 items passed
   SIGNOFF PASS cfr: 31 passed; not applicable: frozen, antenna, levels

   report_latency: PASS, latency 206 samples (limit 208) from run cfr
     commit: 93ed781de8e63e875a4dd5ec6f685b50ada99851 (36 committed inputs compared)

The sign-off run took 39 minutes. Its figures equal run 12's, which ``runs/signoff.csv`` records. ``make signoff``
then ran the project's own checks on the same build, and all passed:

.. code-block:: text

   check_reset_xprop: rtl PASS; ok   xprop_output_force_reset is caught
   [scan_shift_sim] PASS: 8 chains, 6946 scan flops
   check_scan_enable: all passed; test_check_scan_enable: PASS, the check caught the broken constraints
   check_liberty_flat: PASS, the Liberty views agree with flat timing at ss ff
   check_lef: PASS, size, pins, supply pins and obstructions agree with the DEF and the GDS
   check_abutment: PASS, nothing outside the die, no pin or signal shape in the margins, and the instances meet in
                   supply shapes only
   check_floorplan: all passed

``make views`` then copied ``latency.txt`` of this run (verdict PASS, commit 93ed781) into ``views/``.

Not applicable: frozen (the configuration freezes nothing), antenna (the kit has no antenna rules), levels (the block
has one level). The DRC deck ran on 47 of the die's 232 windows, as the check samples them.

The layout is that of run 12: ``runs/pictures/12-bands-af80ea3.png`` (the README's picture),
``12-routed-af80ea3.png`` and ``12-wire-density-af80ea3.png``.

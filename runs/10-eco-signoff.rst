=============================================
Run 10: timing ECO on run 09 and sign-off
=============================================

The ECO stage of commit 35c5d4c on run 09's final database (RTL 1d03ecd), against the parasitics of run 09's
sign-off run, then the whole sign-off run on its database:

.. code-block:: text

   make eco  (ECO_SPEF_DIR = build/signoff/cfr/parasitics, THREADS=8)
   signoff run signoff/cfr.toml -D final=7_eco --out build/signoff/run10 -j 12 --record

The sign-off run was made at commit f13e677 with an empty signoff/pending, as committed with this record.

The ECO
-------

.. code-block:: text

   [cfr] before the ECO, ss: worst setup slack 8.8 ps, TNS 0.0 ps, worst hold slack 5.0 ps, TNS 0.0 ps
   [cfr] before the ECO, ff: worst setup slack 350.3 ps, TNS 0.0 ps, worst hold slack 2.9 ps, TNS 0.0 ps
   [INFO RSZ-0034] Found 8 slew violations.
   [INFO RSZ-0039] Resized 3 instances.
   [INFO RSZ-0038] Inserted 13 buffers in 8 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 348 endpoints with hold violations.       (under the 10 ps hold margin, func)
   [INFO RSZ-0032] Inserted 247 hold buffers.
   [INFO RSZ-0046] Found 9 endpoints with hold violations.         (scan enable pins, shift arrival)
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [cfr] ECO cells added or resized: 265
   [cfr] ECO nets rerouted: 470
   [cfr] ECO detailed route violations: 0
   [cfr] after the ECO, ss: worst setup slack 9.2 ps, TNS 0.0 ps, worst hold slack 15.2 ps, TNS 0.0 ps
   [cfr] after the ECO, ff: worst setup slack 345.8 ps, TNS 0.0 ps, worst hold slack 9.0 ps, TNS 0.0 ps

Slew: the eight nets that repair found over the limit carry the 122 slow pins of run 09; 13 buffers split them.
Hold: with a 10 ps margin the functional repair buffered 348 endpoints, more than the sign-off misses needed, and the
second pass with ``scan_en`` given its shift arrival buffered the scan enable branch of run 09's miss. Unchanged cells
were locked during legalization, and only the 470 nets whose pins changed were rerouted; the detailed router still
took 64 minutes to clear the markers its first pass left around the new buffers (1,355, then 1,007, 743, 542 and 6).

Own checks on ``7_eco.odb``: ``scripts/check_floorplan.tcl`` passes (61.31% of the core placed, 6,941 flops on eight
chains), and ``make scan_sim FINAL=7_eco`` passes (8 chains, 6,941 scan flops).

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 149 s
   PASS  slack        36 of 36 items passed, 151 s
   PASS  routing      5 of 5 items passed, 459 s
   PASS  gatesim      22 of 22 items passed, 499 s
   PASS  drc          3 of 3 items passed, 526 s
   PASS  rtl          7 of 7 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passes; antenna is not applicable (the kit has no antenna rules), and record wrote
``runs/signoff.csv`` from this run. The figures (``build/signoff/run10/report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack func SS / TT / FF
     - +9.2 / +254.9 / +345.6 ps
   * - setup slack shift SS
     - +5,340.9 ps
   * - hold slack, func and shift, SS / TT / FF
     - +15.2 / +12.5 / +9.0 ps
   * - router and DRC violations
     - 0 and 0 (the deck on 47 of 232 windows)
   * - static IR drop
     - 1.31% (9.2 mV)
   * - power on the workload
     - 46.4 mW
   * - clock latency, skew, slew, port skew
     - 345 ps, 67 ps, 30.4 ps, 46 ps
   * - utilisation, placed cells, cell area
     - 61.7%, 70,609 (with fill and taps), 9,704.0 um²
   * - wire length
     - 328,701 um

``scripts/report_latency.py`` on this run: PASS, latency 206 samples (limit 208), written to
``build/cfr/handoff/latency.txt``.

Hand-off views of this database (``make handoff`` with ``HANDOFF_DATABASE = 7_eco``, after the hand-off stage was
pointed at the signed-off database; before that it read ``6_final``):

.. code-block:: text

   [cfr] hand-off view, ss: worst setup slack 9.3 ps, TNS 0.0 ps, worst hold slack 16.9 ps, TNS 0.0 ps
   [cfr] hand-off view, tt: worst setup slack 254.9 ps, TNS 0.0 ps, worst hold slack 13.7 ps, TNS 0.0 ps
   [cfr] hand-off view, ff: worst setup slack 362.4 ps, TNS 0.0 ps, worst hold slack 9.3 ps, TNS 0.0 ps
   [cfr] hand-off abstract and constraints written from 7_eco.odb

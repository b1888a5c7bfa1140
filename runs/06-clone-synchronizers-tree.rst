==========================================================
Run 06: synchronizers kept whole, scan chains and the tree
==========================================================

Scan stitching on the database of run 05 stopped with:

.. code-block:: text

   Error: scan_stitch.tcl, 107 synchronizer stage u_handshake.u_sync_core.stage1_q$_DFF_P_ drives 3 flops, not one

The clone stage had copied the request synchronizer's second stage, because it drove 52 sinks, so the first stage
drove three flops. That also breaks the synchronizer structure that the crossing check asks for. Commits 481577d
and 3eb5956 keep every first stage, and every register that a first stage drives through synthesis's inverter on
QN, out of cloning and out of the 24-sink limit, which holds for datapath registers. Repair buffers those nets.

The clone and repair stages of the flow of commit 3eb5956 were rerun on run 05's detailed placement (RTL
07d2933) in ``build/closed2``, then scan stitching, the clock tree and global routing from ``flow/route.mk``.

.. code-block:: text

   [cfr] cloned 401 registers into 619 copies, at most 24 sinks each
   [cfr] synchronizer stage u_reset_sync.reset$_DFF_P_: 15 sinks, left to repair
   [cfr] after repair: worst slack -0.7 ps, total -0.7 ps
   [cfr] SLVT cells: 709 of 61980 (1.1 %)
   [cfr] chain 0: clock clk, length 975, inverted yes
   [cfr] chain 7: clock hclk, length 105, inverted yes

Seven chains on ``clk`` hold 975 or 976 flops each and chain 7 holds the 105 flops on ``hclk``. The four
synchronizer pairs stay adjacent, first stage then second. ``scripts/check_placed.sh`` passes on the repaired
database (0 unconnected supply pins).

Clock tree, SS and FF loaded together, before hold and setup repair:

.. code-block:: text

   [cfr] tree built, ss: worst setup slack -60.4 ps, TNS -5693.0 ps, worst hold slack -106.9 ps, TNS -15294.8 ps
   [cfr] tree built, ff: worst setup slack 372.9 ps, TNS 0.0 ps, worst hold slack -105.9 ps, TNS -25138.6 ps

After hold repair at SS and FF (5,339 hold buffers, 2,832 endpoints) and setup repair:

.. code-block:: text

   [cfr] tree repaired, ss: worst setup slack -59.6 ps, TNS -60.1 ps, worst hold slack 18.8 ps, TNS 0.0 ps
   [cfr] tree repaired, ff: worst setup slack 380.3 ps, TNS 0.0 ps, worst hold slack 8.6 ps, TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - placed, ideal clocks
     - -0.7
     - -0.7
     - not timed
     - not timed
   * - tree built
     - -60.4
     - -5,693.0
     - -106.9
     - -105.9
   * - tree repaired
     - -59.6
     - -60.1
     - +18.8
     - +8.6
   * - global route repaired
     - -4.4
     - -19.4
     - +18.6
     - +9.5

Hold closes at both corners once the tree is built. Setup misses after the tree on three endpoints, read from
``4_2_cts.odb`` with propagated clocks and the functional SDC:

.. code-block:: text

   u_interp.tap[41]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L) 1315.41 1379.75  -64.34 (VIOLATED)
   u_interp.out_points[109]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1325.55 1346.24  -20.70 (VIOLATED)
   u_interp.out_points[120]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1319.19 1337.75  -18.56 (VIOLATED)

The worst is a scan link: hold repair strung a chain of buffers between two interpolator registers on the scan
input, and the scan input's setup check is still timed at 941 ps, because case analysis on ``scan_en`` selects the
data input but leaves the check in place. The other two are the interpolator's output sums, whose carry chains were
already within 4 ps at placement. Next: keep hold repair on scan links to what the shift mode needs (or stitch so
that neighbours share a leaf of the tree), and shorten the interpolator's output adder.

Global routing then ran with no overflow. Its timing, before the repair of that stage, with parasitics estimated
from the global routes:

.. code-block:: text

   [cfr] global route overflow: 0 in 5_1_congestion.rpt
   [cfr] global route, ss: worst setup slack -77.5 ps, TNS -4489.9 ps, worst hold slack 13.3 ps, TNS 0.0 ps
   [cfr] global route, ff: worst setup slack 361.4 ps, TNS 0.0 ps, worst hold slack -3.9 ps, TNS -6.6 ps

The repair of that stage then closed the rest to within 5 ps, with hold met at both corners:

.. code-block:: text

   [cfr] global route repaired, ss: worst setup slack -4.4 ps, TNS -19.4 ps, worst hold slack 18.6 ps, TNS 0.0 ps
   [cfr] global route repaired, ff: worst setup slack 361.4 ps, TNS 0.0 ps, worst hold slack 9.5 ps, TNS 0.0 ps

Not done in this run: detailed routing, the scan shift simulation on its netlist, and
a sign-off run. The timing above is from the flow's own scripts with parasitics estimated from placement, not
sign-off.

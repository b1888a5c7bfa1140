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

TREE_RESULTS

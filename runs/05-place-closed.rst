=====================================================
Run 05: placement closed with macros as obstacles
=====================================================

The RTL of commit 07d2933 was placed again with the flow of commit 9a784c2 in ``build/cfr`` (29 minutes from
macro placement on 8 threads). Timing is at SS with scan flops, clock gates, 5% OCV and uncertainty.

Run 03 had lost 84 ps in the last legalization, with cells moved up to 38 um. The cause was in global placement:
a macro belonged to no region group, so the placer saw no obstacle and put about 6,000 cells over the six SRAMs.
Legalization then packed them into the rows between the tables (density 0.90 to 0.97), while the upper part of the
pulse bands stayed empty, and the Booth digit nets of the allocators stretched. A tighter ABC delay target was also
tried and changed nothing: synthesis at ``-D 600`` and ``-D 300`` gave a netlist identical to ``-D 941``.

Fixes in 9a784c2:

* Each macro joins its band's group in global placement, so it is an obstacle; cells over macros fell to about 420
  at their edges.
* The spine moves to the north core edge, so that each band is one piece from the macros up.
* Registers with 12 or more sinks after cloning become SDFHx4 (608 registers).
* Repair runs a second time after the first legalization, and mirroring runs last.

.. code-block:: text

   [cfr] cloned 402 registers into 621 copies, at most 24 sinks each
   [cfr] after cloning: worst slack -641.9 ps
   [cfr] after legalization: worst slack -6.6 ps
   [cfr] after repair: worst slack -0.7 ps, total -0.7 ps
   [cfr] SLVT cells: 709 of 61981 (1.1 %)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 05
   * - WNS at SS (ps)
     - -101.7
     - -0.7
   * - TNS at SS (ps)
     - -867.5
     - -0.7
   * - Failing endpoints
     - 29
     - 1
   * - Largest move in the last legalization
     - 38 um
     - 7.9 um
   * - SLVT share
     - 1.7%
     - 1.1%
   * - Cells
     - 62,140
     - 61,981
   * - Area with macros (um2)
     - 10,811
     - 10,830

The only failing endpoint is ``u_fine_rsqrt.base_next[0]`` (-0.73 ps), from the fine detector's report power
through the normalization. The interpolator's sums follow within 4 ps.

The picture is ``pictures/05-place-closed.png``.

What failed afterwards: scan stitching on this database stopped because cloning had copied the request
synchronizer's second stage, so its first stage drove three flops. Run 06 records the fix. Not checked here: hold,
clock tree, routing.

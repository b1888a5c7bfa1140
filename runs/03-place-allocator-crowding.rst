=========================================
Run 03: placement after the interpolator
=========================================

The RTL of commit 07d2933 was taken through ``make place`` in ``build/cfr`` with the flow of commit bfefe9f
(34 minutes on 8 threads). Synthesis gave 59,870 cells (7,899.0 um2 of cells and 1,919.5 um2 of macros). The
floorplan derived from it is a die of 280.80 x 70.20 um (4:1) and a core of 278.64 x 68.04 um at 51.8%.

.. code-block:: text

   [cfr] cloned 402 registers into 621 copies, at most 24 sinks each
   [cfr] after cloning: worst slack -636.1 ps
   [cfr] after repair: worst slack -101.7 ps, total -867.5 ps
   [cfr] SLVT cells: 1043 of 62140 (1.7 %)

``repair_timing`` reached -17.8 ps, and the legalization after it lost 84 ps. The failing endpoints fall in three
groups:

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst (ps)
     - Path
   * - g_fine[1].u_alloc
     - 11
     - -101.7
     - Booth digit register (SDFHx1, 22 sinks, 283 ps slew) into a NAND2 driving 30, 14 levels to imag_rows
   * - u_interp
     - 14
     - -38.5
     - carry chains into the partial sums
   * - g_coarse[1].u_alloc
     - 4
     - -29.3
     - Booth rows

The layout picture (``pictures/03-place-07d2933.png``) shows the cause of the first group. In the pulse bands the
area above the spine, an eight-row strip across the die for the ingress and the reset tree, stays nearly empty, so
the allocators pack into the space below it beside the table pins, and legalization stretches the digit nets. The
interpolator's chains come from synthesis: ``abc -D 941`` maps for the full period and leaves the adders slow.

Next: move the spine and shape the pulse bands to the tables, map with a tighter ABC delay target, and repair
again after legalization. Not checked in this run: hold, clock tree, routing.

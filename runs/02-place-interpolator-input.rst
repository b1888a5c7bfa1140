=============================================
Run 02: first placement with two allocators
=============================================

The full design at commit 7569994 (``FINE_ALLOCATORS=2``) was taken through ``make place`` in ``build/cfr``, with the
flow scripts that were committed later in bfefe9f. Timing is at SS with scan flops, clock gates, 5% OCV and 28 ps
of setup uncertainty, with parasitics estimated from placement.

Before cloning, one reset leaf drove 542 sinks through a single inverter (slack -11.6 ns). Cloning and
``repair_design`` removed that, and ``repair_timing`` left:

.. code-block:: text

   [cfr] after repair: worst slack -147.7 ps, total -4360.1 ps
   [cfr] SLVT cells: 2781 of 58944 (4.7 %)
   Design area 10401 um^2 57% utilization.

96 of the 108 failing endpoints were in the interpolator. The worst path started at the coarse combine's output
register, crossed from the coarse pulse band into the fine front band and went through 31 levels of the filter's
constant-coefficient sums:

.. code-block:: text

   Startpoint: u_coarse_combine.out_sample[16]$_SDFF_PP0_
   Endpoint: u_interp.middle[61]$_SDFF_PP0_
                               -147.7   slack (VIOLATED)

The rest were within 25 ps, in the allocators' Booth rows, the rsqrt segment stage and the weight.

Fix: commit 07d2933 builds the interpolator's partial sums over three register stages, so the input goes only into
tap-pair adds and the newest tap enters at the output stage. Same latency, identical outputs (1.2 million random
cycles against the previous RTL), about 3,400 more cells.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Worst unit
   * - 02, RTL 7569994
     - -147.7
     - -4360.1
     - 108
     - u_interp
   * - 03, RTL 07d2933
     - -101.7
     - -867.5
     - 29
     - g_fine[1].u_alloc

=====================================================
Run 01: synthesis with three and two fine allocators
=====================================================

The RTL of commit bf586d6 was synthesized with ``FINE_ALLOCATORS`` at 3 (the default of that commit) and at 2, to
choose the number of fine allocators (Specification, Design). The logs of the original run were not kept. The
figures below were made again from commit bf586d6 on this machine, with the two syntheses side by side, one thread
each (``YOSYS_MAX_THREADS=1``). Commit bf586d6 has no flow of its own, so the Makefile and ``flow/`` of commit
bfefe9f were used, as in run 02. ``flow/synth.tcl`` and its settings in ``flow/config.mk`` have not changed since
that commit.

.. code-block:: text

   make synth BUILD_DIR=build-3 SYNTH_PARAMETERS=FINE_ALLOCATORS=3      (2 min 12 s)
   make synth BUILD_DIR=build-2 SYNTH_PARAMETERS=FINE_ALLOCATORS=2      (2 min 1 s)

Settings, as ``flow/synth.tcl`` and ``flow/config.mk`` have them:

* Yosys 0.69+post (git sha1 v0.69) with its built-in ``read_slang`` and ABC 1.01;
* ASAP7 LVT cells at SS (AO, INVBUF, OA, SIMPLE and SEQ Liberty views), the SRAM macros as black boxes;
* generic synthesis with ``synth -booth -extra-map +/choices/kogge-stone.v -noabc``, flops mapped to DFFHQN only;
* clock target 941 ps (``abc -D 941``);
* dont-use list ``*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*``;
* no ABC script of the flow's own, so ABC ran the Yosys script for a Liberty library with a delay target:
  ``strash; &get -n; &fraig -x; &put; scorr; dc2; dretime; retime -o -D 941; strash; &get -n; &dch -f; &nf -D 941;
  &put``;
* tie cells TIEHIx1 and TIELOx1, pass buffer BUFx2.

.. code-block:: text

   FINE_ALLOCATORS=3:    60777 1.03E+04 cells
                         Chip area for module '\cfr': 10294.889820
   FINE_ALLOCATORS=2:    56445 9.38E+03 cells
                         Chip area for module '\cfr': 9378.406540

These are the totals that the Specification (Design) gives for the first full synthesis.

Cells and area by unit
----------------------

``flow/synth.tcl`` maps each unit that the top instantiates as a module of its own, writes their figures to
``reports/1_synth_units.txt`` and only then flattens them. The table counts the cells of the flat netlist
``1_synth.v`` by the unit in their instance names, with areas from the same Liberty views, so its rows add up to the
flat totals exactly (the counting script is not part of the repository). Against the units report before
flattening, the flat netlist has 24 more cells in each build (0.04%): 40 pass buffers at the top level, and 16 flops
fewer (7 in the coarse rsqrt, 9 in the coarse weight) that were left without a load once flat. Every other unit
agrees cell for cell.

The frozen RTL (commit 1d03ecd, ``FINE_ALLOCATORS = 2``) was synthesized the same way in this run (1 min 47 s), for
comparison. Its 59,962 cells are those of run 09's synthesis. Cells count every instance, SRAM macros included, as
the synthesis report does. Area is that of the standard cells, macros excluded. The delay lines include the logic
of their SRAM wrappers, and the top level holds the reset tree, the zero-forcing counters, the reset synchronizer,
two clock gates, the tie cells and the pass buffers.

.. list-table::
   :header-rows: 1

   * - Unit
     - bf586d6, 3 fine: cells
     - Area (um²)
     - bf586d6, 2 fine: cells
     - Area (um²)
     - 1d03ecd, 2 fine: cells
     - Area (um²)
   * - Ingress
     - 512
     - 82.5
     - 510
     - 82.2
     - 543
     - 85.3
   * - AHB-Lite slave
     - 93
     - 11.1
     - 93
     - 11.1
     - 93
     - 11.1
   * - Clock domain crossing
     - 603
     - 87.8
     - 603
     - 87.8
     - 603
     - 87.8
   * - Registers
     - 1,973
     - 249.8
     - 1,970
     - 248.3
     - 1,970
     - 248.3
   * - Table loader
     - 769
     - 115.8
     - 726
     - 110.2
     - 726
     - 109.8
   * - Coarse detector
     - 2,862
     - 376.1
     - 2,850
     - 375.4
     - 2,850
     - 375.4
   * - Coarse rsqrt
     - 1,348
     - 184.9
     - 1,348
     - 185.1
     - 1,348
     - 185.1
   * - Coarse weight
     - 4,206
     - 550.1
     - 4,206
     - 550.1
     - 4,245
     - 551.6
   * - Coarse assignment
     - 169
     - 23.5
     - 169
     - 23.5
     - 169
     - 23.5
   * - Coarse delay line
     - 525
     - 85.5
     - 525
     - 85.5
     - 525
     - 85.5
   * - Coarse allocators (2 x 3,980)
     - 7,960
     - 1,052.3
     - 7,960
     - 1,052.3
     - 7,960
     - 1,052.3
   * - Coarse combine
     - 473
     - 55.6
     - 473
     - 55.6
     - 473
     - 55.6
   * - Interpolator
     - 11,169
     - 1,470.9
     - 11,114
     - 1,466.7
     - 14,559
     - 1,864.5
   * - Fine detector
     - 8,662
     - 1,132.4
     - 8,662
     - 1,132.4
     - 8,662
     - 1,132.4
   * - Fine rsqrt
     - 1,417
     - 196.5
     - 1,417
     - 196.5
     - 1,417
     - 196.5
   * - Fine weight
     - 4,348
     - 569.6
     - 4,348
     - 569.6
     - 4,348
     - 569.6
   * - Fine delay line
     - 517
     - 84.4
     - 517
     - 84.4
     - 517
     - 84.4
   * - Fine assignment
     - 444
     - 62.6
     - 338
     - 47.8
     - 338
     - 47.8
   * - Fine allocators (3,969 each)
     - 11,907 (3)
     - 1,575.3
     - 7,938 (2)
     - 1,050.2
     - 7,938 (2)
     - 1,050.2
   * - Fine combine
     - 608
     - 75.1
     - 473
     - 55.6
     - 473
     - 55.6
   * - Top level
     - 205
     - 28.5
     - 199
     - 27.5
     - 199
     - 27.5
   * - Standard cells
     - 60,770
     - 8,070.5
     - 56,439
     - 7,498.0
     - 59,956
     - 7,900.0
   * - SRAM macros
     - 7
     - not counted
     - 6
     - not counted
     - 6
     - not counted
   * - Total
     - 60,777
     - 8,070.5
     - 56,445
     - 7,498.0
     - 59,962
     - 7,900.0

The synthesis totals above hold the macros' Liberty areas (2,224.4 um² with seven macros, 1,880.5 um² with six).
The table of runs gives 8,024 and 7,459 um² for this run, which are those totals less the macros' LEF outlines
(2,270.6 and 1,919.5 um²). The standard cells alone are 8,070.5 and 7,498.0 um².

Decision
--------

The plan was about 50,000 cells, with a ceiling of 100,000 in the sign-off limits. Three fine allocators gave 60,777
cells (21.6% over the plan) and two gave 56,445 (12.9% over). Two is the smallest value that ``FINE_ALLOCATORS``
takes, so the block has two fine allocators and two fine tables (commit 7569994), and the planned size became about
56,000 cells. Both counts are far inside the ceiling. The count sets only how many fine peaks can be cancelled within
one 64-sample pulse span, not the throughput.

One fine allocator costs 4,332 cells: 3,969 in the allocator, its table macro, 241 in the fine assignment and fine
combine, 43 in the table loader and 11 in the ingress, registers and top level. The other 67 are in the interpolator
and the coarse detector, which came out 55 and 12 cells smaller with two although their RTL does not depend on the
count.

Where the size goes
-------------------

In the frozen design (commit 1d03ecd, last column) the interpolator and the fine detector hold 23,221 cells, 38.7% of
the standard cells, and 2,996.9 um² (37.9% of the area). The four pulse allocators hold 15,898 cells (26.5%), and the
two weights with their rsqrt units 11,358 (18.9%). The unit table of the Specification (Design) gives 11,114 and
8,662 cells for the interpolator and the fine detector, about 19,800 together. Those are this run's figures for
commit bf586d6 with two fine allocators. Commit 07d2933 (run 02) spread the interpolator's sums over three stages and
added 3,445 cells to it. Of the other 72 cells between the bf586d6 and 1d03ecd columns, 33 come from the ingress
sample reset of commit 1d03ecd, and 39 are the coarse weight, whose RTL did not change.

Not run again here: the bench, which commits bf586d6 and 7569994 record as passing all eleven runs. Neither netlist
was timed or simulated, and the ABC delay target is the only timing that synthesis sees.

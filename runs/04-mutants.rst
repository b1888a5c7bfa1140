================================
Run 04: mutants and their tests
================================

``signoff run signoff/cfr.toml --only mutants`` was run on the RTL of commit bf586d6 (build/signoff/mut-base and
mut-base-s2), then again after commit bea73cb extended the registers and dr10_bypass_stopped cases
(build/signoff/mut-new and mut-new-s2). The check passed every time; the second round catches more.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, before
     - After
     - Control logic, before
     - After
   * - default seed
     - 26 of 30
     - 27 of 30
     - 20 of 20
     - 20 of 20
   * - ``--seed 2``
     - 27 of 30
     - 29 of 30
     - 16 of 20
     - 17 of 20

The new stimulus drives a gain clamped to zero at every reachable shift, fine peaks small enough that the low bits
of their power reach the rsqrt fraction, powers at the fine threshold's edge, full-scale fine peaks at phases 1 to
3, and a bypass set and cleared between the two reports of one fine peak. Each is asserted in the generator, so a
case that stops reaching its condition fails to generate.

Survivors that no input can reach, each found by reading the RTL and, where stated, by exhaustive evaluation:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output can show it
   * - cfr_combine.sv:24, fine combine ``difference_i[10]`` stuck at 1 in the negative saturation compare
     - Every value in [-33792, -32769], the only range where lifting bit 10 could cross -32768, already has bit 10
       set. Checked over every 18-bit value.
   * - cfr_weight.sv:229, coarse ``upper_mask`` term at shift 12
     - With T squared below P, the product tr never exceeds 65392 at shift 12 (checked over every shift, segment and
       fraction), so the gain never clamps there.
   * - cfr_weight.sv:208, reset of ``scale_tag``; cfr_rsqrt.sv:100, reset of ``normal_index``
     - Both are overwritten by the first sample that reaches them and travel only beside a valid bit of 0 until
       then.
   * - cfr_sram_tp64x64.sv:13, fine delay line read clock inverted
     - The word read on the falling edge cannot change before the next rising edge, because the read and write
       addresses never meet. Only timing in silicon would differ.
   * - cfr_delay_line.sv:23, reset dropped from the bank enable
     - The read and write addresses move together, so their offset holds, and stale words reach only forced outputs.
   * - cfr_pulse_alloc.sv:108, reset dropped from the control clock gate
     - A core reset sets bypass, and the bypass clear opens the same gate before any peak can be assigned.
   * - cfr_table_loader.sv:77, ``read_wait`` not reset
     - A stale done pulse can come within about 7 clk cycles of a short reset, before the handshake can deliver a
       new access, and a done while idle is ignored. This rests on reading the RTL, not on a simulation.

The unreachable ``upper_mask`` terms are logic that no input can exercise. They are listed here and left in the RTL.

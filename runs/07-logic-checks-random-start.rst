===================================================================
Run 07: sign-off logic checks on the routed netlist, random starts
===================================================================

While run 06's database was in detailed routing, the netlist of its global route (``build/closed2/5_1_grt.odb``,
RTL 07d2933, flow 3eb5956) was given to the sign-off logic checks as the final netlist:

.. code-block:: text

   signoff run signoff/cfr.toml --only crossings,structure,equiv,rtl --out build/signoff/pre-logic -j 6
   signoff run signoff/cfr.toml --only gatesim --out build/signoff/pre-gatesim -j 4

What they showed:

.. code-block:: text

   FAIL  equiv        6 of 7 items passed, 55 s
           fail pending/*: nothing fails under the pending row cfr:equiv: remove the row
   OPEN  structure    5 of 6 items passed, 29 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
   OPEN  crossings    8 of 9 items passed, 65 s
           fail unlisted/shift: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.stage1_q (clk).
   OPEN  rtl          4 of 6 items passed, 562 s
           fail registers: 2115 of 6341 registers' next states differ from the RTL: u_table_loader.return_data[0][0], ...
           fail macros: 8 of 462 macro inputs differ from the RTL: g_fine[1].u_table.u_macro/ce_in, ...
           note: 55 registers of the RTL have no partner: u_table_loader.stage_valid[1][2], ...
   OPEN  gatesim      8 of 22 items passed, 311 s
           fail synth/test=core_reset_mid_pulse: fails from seed1, seed2, seed3: BENCH FAIL: epoch 0 output 206
                (sample 0): expected 1a65fe03, got 0bf9e7bc

Equivalence between the synthesized and the routed netlist holds. Three findings:

* **Gate-level simulation.** Seven runs (``dr3_full_scale_overlap``, ``dr9_threshold_mid_peak``,
  ``dr10_bypass_stopped``, ``core_reset_mid_pulse``, ``fabric_reset_table_read``, ``core_reset_short_access``,
  ``registers``) failed from each random start on both netlists and passed from all ones; ``workload``,
  ``dr1_adjacent_fine_peaks``, ``dr2_fine_allocators_busy`` and ``reset_sweep`` passed. ``core_reset_mid_pulse``
  loads the tables and clears BYPASS before its first sample, where ``workload`` sends samples first. The RTL bench, run by hand
  from sign-off's bench build with Verilator's random reset, failed ``core_reset_mid_pulse`` the same way. Signals
  printed at the top level showed the cause: at the units' first step the ingress ``sample`` register still held
  its power-up value (``921e6f37``), the coarse detector took it as sample -1 and reported a peak, and a coarse
  pulse started 22 cycles earlier than from a zero start. The bench starts every register at 0, where this does not
  show. Entered as DR-18 and fixed in commit 1d03ecd: the register is cleared by its own copy of the core reset.
* **RTL comparison.** All 34 registers reported as different are the table loader's ``return_data[0]`` and two
  ``stage_valid`` flops, and 43 of the 55 RTL flops without a partner are in the loader's unpacked stage arrays,
  whose flops synthesis names with one index over the whole array. The table macros' enables follow from those
  flops, and the registers behind the tables were left unproved. Entered as DR-19 and fixed in commit 1d03ecd: the
  stage arrays are packed.
* **Lists.** ``ahb_htrans[0]`` is unread by design and is listed under ``[[allow]]``; the crossings are listed under
  ``[[crossing]]`` (the four handshake registers and the reset synchronizer, in both modes).

The same checks on the new RTL, with the detailed placement of run 09 in ``build/cfr`` (RTL 1d03ecd, flow
7f507ec; the clone stage's ``3_3_clone.odb`` copied to ``build/pre2`` as the final netlist, scan flops swapped but
not yet stitched):

.. code-block:: text

   signoff run signoff/cfr.toml -D build=build/pre2 --only rtl,equiv,structure,crossings,gatesim --out build/signoff/pre2 -j 4

   FAIL  gatesim      22 of 23 items passed, 240 s
           fail pending/*: nothing fails under the pending row cfr:gatesim: remove the row
   FAIL  equiv        6 of 7 items passed, 89 s
   FAIL  crossings    9 of 10 items passed, 68 s
   FAIL  rtl          7 of 8 items passed, 961 s
           note: not a full proof: 445 of 22078 compare points rest on 20000 random cycles (u_regs.square[1], ...)
   OPEN  structure    4 of 7 items passed, 25 s
           fail undriven: 6941 undriven nets and pins ...: clear_branch[0]$_DFF_P_.SI, ...

Each FAIL is only the pending row that no longer has a failure under it: every run of the bench passes on both
netlists from every start, and the RTL comparison passes, 445 of its points on random cycles. ``structure`` fails
here only on the unstitched scan inputs and the tied scan outputs of a database from before scan stitching; it is
judged again on the routed database. These results are from a placed database, not from the layout that is signed
off.

============================
rudderfish-cfr design review
============================

Before design work began, the architecture was checked against the requirements by working concrete cases through it
step by step and recomputing its budgets. Only faults that could be shown with a failing case are recorded. Each
fault below is fixed in the Specification and names the testbench run or sign-off check that must show the fix.
DR-15 to DR-17 were found on a second pass through the specification, and DR-18 and DR-19 by the sign-off gate-level
simulation and RTL comparison of the first routed layout. DR-20 and DR-21 are the last two cases of the second review of
the plan, run on the frozen RTL of commit 1d03ecd, where both failed.

A fault is serious when it would give a wrong output, a hang, a lost access, a missed requirement or a sign-off check
that cannot pass, and minor otherwise. A row stays open until its run or check has shown the fix. The testbench runs
of DR-1 to DR-17 were made at commit 7569994, where all eleven passed. All twelve runs pass on the RTL that fixes
DR-20 and DR-21. The layout and timing rows name their runs.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 26 18 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - serious
     - Fine peak X lies at (k - 1, phase 2) and a smaller peak Z at (k, phase 2). At step k the window reports X again,
       which merges. Z is first reported at step k + 1 from the older slot, so its pulse starts one sample late and is
       centred at k + 1.
     - Each report carries its slot, and a pulse started from the older slot begins one sample earlier. The fine
       alignment grows by one sample.
     - ``dr1_adjacent_fine_peaks``, bit for bit against the model
     - passes (bench, commit 7569994)
   * - DR-2
     - serious
     - All fine allocators are busy when peak P is first reported, so it is dropped. One allocator frees before the
       second report, which takes it. The dropped peak is cancelled late and counted twice.
     - The assignment keeps the previous report's position and outcome. A repeat of a dropped report is dropped again
       and not counted.
     - ``dr2_fine_allocators_busy``, output and counters against the model
     - passes (bench, commit 7569994)
   * - DR-3
     - serious
     - Peaks at n - 8 and n - 4 hold both coarse allocators, and a peak of -0.98 at n is dropped. The sidelobe of the
       n - 4 pulse takes the coarse result to -1.12, which wraps to +0.88 in the 16-bit fine delay line.
     - The coarse combine saturates to Q1.15, in the RTL and in the model.
     - ``dr3_full_scale_overlap``
     - passes (bench, commit 7569994)
   * - DR-4
     - serious
     - ``rst_n`` falls while coarse allocator 0 is at tap 100. Samples are dropped in reset, so the gated banks get no
       clock and keep their state, and the pulse runs on after the reset. At power-up these banks stay unknown.
     - Each clock gate is opened while its local reset is asserted. The Specification states the minimum reset
       length.
     - ``core_reset_mid_pulse``, ``reset_sweep``, four-state simulation after reset
       (``scripts/check_reset_xprop.sh``)
     - passes (bench, commit 7569994)
   * - DR-5
     - serious
     - The core is busy with table read A when a fabric reset drops the request. Write B starts after the reset, and
       the core's acknowledge of A is taken as B's. B is never performed, or a read returns A's data.
     - The core watches the request while busy. An access whose request falls runs to its end without an acknowledge.
     - ``fabric_reset_table_read``, with a write in the first cycle after the reset, read back
     - passes (bench, commit 7569994)
   * - DR-6
     - serious
     - A core reset of two cycles falls between two ``hclk`` edges while a request waits. The core forgets that it saw
       the request low and ignores it, and ``ahb_hreadyout`` stays low for ever.
     - The core's ready state crosses to ``hclk`` as a level. While it is low, accesses and any waiting request end
       with ERROR, and it rises only after the request has fallen.
     - ``core_reset_short_access``, ERROR and then a successful access
     - passes (bench, commit 7569994)
   * - DR-7
     - serious
     - Held at 0 in ``func`` and 1 in ``shift``, ``scan_en`` has one value in each mode. Its fall at the end of shift to
       every scan-enable and clock-gate test pin is then untimed, and sign-off refuses the constraints.
     - ``scan_en`` is a timed input in ``shift``, with case analysis in ``func`` only.
     - sign-off timing in both modes
     - passes: shift timed in the whole sign-off run of run 10, setup +5.34 ns and hold +9.0 ps at FF. Run 08 failed
       on an unbuffered ``scan_en`` (fixed by its tree at scan stitching), and run 09 missed hold at one scan enable
       pin by 3.1 ps, repaired by the ECO stage
   * - DR-8
     - serious
     - The band from 140 to 200 um held about 19,400 cells (2,790 um²) in 3,700 um² beside the fine delay line, 75%
       full against an average of 48%.
     - The bands are sized from the synthesized cell area, and the fine assignment sits beside the fine tables.
     - placement run with its congestion map and layout picture, floorplan check
     - passes: even bands in the placed picture (run 05); no global-route overflow and no detailed-route marker
       (runs 08 and 09); routed wire density map of run 09: median 31.3%, highest 70.7% of a tile's tracks
   * - DR-9
     - minor
     - A threshold written between detection and weighting gives a peak detected at T = 0.5 a weight computed with
       T = 0.9.
     - The threshold travels down the pipeline with each peak.
     - ``dr9_threshold_mid_peak``
     - passes (bench, commit 7569994)
   * - DR-10
     - minor
     - BYPASS is set while the stream is stopped. Pulses in flight do not finish, BYPASS_ACTIVE does not rise, and each
       table access is refused.
     - Setting BYPASS clears the allocators at once.
     - ``dr10_bypass_stopped``, then a table load
     - passes (bench, commit 7569994)
   * - DR-11
     - minor
     - The SRAM Liberty views are typical only. The kit's cells are 34% to 46% slower at SS, so the real clock-to-data
       time is about 330 ps, not the 240 ps that the 10% derate gives.
     - Read data is registered straight out of the macro, and the RTL plans for 330 ps.
     - sign-off timing at SS, at least 90 ps of slack on the SRAM read paths
     - passes: +506.1 ps or more on every SRAM read path at SS after routing (final stage report, run 09), and
       sign-off setup met at SS
   * - DR-12
     - minor
     - The local-maximum test of the fine phase 3 point needs the next sample's phase 0 point, which the fine budget
       did not count.
     - The fine detection-to-subtraction path is 26 samples, and the total latency 206.
     - latency measured by the testbench in each run, ``workload`` first
     - passes (bench, commit 7569994)
   * - DR-13
     - minor
     - 272 x 68 um is the core, so with its margin the die is 274 x 70 um, which is not 4:1.
     - The die is 4:1, and the core is derived from it.
     - floorplan check of the outline
     - passes (floorplan check in CI, die 280.80 x 70.20 um)
   * - DR-14
     - minor
     - The SRAM inputs need about two hold buffers each at FF, and they cannot be placed inside a halo, which is a
       keep-out.
     - The channels just outside the halos are kept free for them.
     - sign-off hold at FF after clock tree synthesis, at the SRAM pins
     - passes: hold at the SRAM inputs +9.2 ps or more, worst over SS and FF (final stage report, run 09), and
       sign-off hold met in func at FF (+2.9 ps)
   * - DR-15
     - serious
     - After a core reset the coarse delay line still holds samples from before it. With only the output forced, the
       coarse combine passes them to the interpolator and the fine delay line. The fine detector reports peaks in
       them, and their pulses reach outputs after the forcing has ended.
     - The coarse result is forced to 0 ahead of the interpolator and the fine delay line until sample 0 reaches the
       coarse combine. The output forcing stays for the fine delay line.
     - ``core_reset_mid_pulse``
     - passes (bench, commit 7569994)
   * - DR-16
     - serious
     - A reset on one side clears handshake data that the other side is about to capture. A fabric reset while the
       core takes in a write's payload lets it capture a mix of old and cleared bits, so it writes the wrong register
       or value. A core reset after the acknowledge has left clears the read data, and the read ends OKAY with 0.
     - The payload and read-data registers have no reset. After a fabric reset the payload is held until the core must
       have seen the request fall.
     - ``reset_sweep``, ``fabric_reset_table_read``
     - passes (bench, commit 7569994)
   * - DR-17
     - serious
     - BYPASS is set while the stream is paused. The clear is synchronous, and the allocator clock gates are closed
       because no samples arrive, so the allocators keep their pulses. The tables pass to the loader while a pulse
       still reads them, and the old pulses resume when BYPASS is cleared.
     - The bypass clear opens the allocator clock gates in the same way as a reset, and BYPASS_ACTIVE rises only after
       the clear has been clocked into all allocators.
     - ``dr10_bypass_stopped``
     - passes (bench, commit 7569994)
   * - DR-18
     - serious
     - After power-up, the tables are loaded and BYPASS is cleared before any sample arrives. The units take the
       ingress sample register at each step, so their first step takes it as sample -1, and it still holds its
       power-up value. The coarse detector reports a peak there, and the first outputs carry a pulse that the model
       does not have. The bench starts every register at 0 and did not show it; the sign-off gate-level simulation,
       which starts from random values, failed seven of the eleven runs on the synthesized netlist, and the RTL bench
       failed in the same way from random starts.
     - The sample register has a reset, from its own copy of the core reset, so sample -1 is 0 as the
       specification requires.
     - sign-off gate-level simulation from random starts; the eleven runs on the RTL from random and all-ones starts
     - passes: all eleven runs on the synthesized and the final netlist from three random starts and all ones
       (sign-off gate-level simulation, run 09); on the RTL from two random starts and all ones by hand (sign-off's
       bench build with Verilator's random reset, not in CI)
   * - DR-19
     - serious
     - The table loader's stage registers were unpacked arrays. In the synthesized netlist their flops carry one index
       over the whole array. In the RTL comparison 55 of the RTL's flops found no partner, 43 of them in these arrays.
       The comparison then reported the loader's return data and stage valids, and the table macros' enables, as
       different from the RTL, and left every register behind the tables unproved.
     - The stage registers are packed arrays, whose flops keep their names from the RTL to the netlist.
     - sign-off RTL comparison of the final netlist
     - passes (run 09; 492 of 22,078 points rest on random cycles, as the check notes)
   * - DR-20
     - serious
     - A core reset of 6 ``clk`` cycles (5.6 ns) meets a write of 0 to CONTROL, which clears BYPASS. The write's
       request rises in the last two cycles of the core's local reset, which trails ``rst_n`` by four edges, so
       ``rst_n`` rose 0.5 to 1.5 ns before the write's address phase. At the first edge after the reset the request
       synchronizer still holds the level from before the request, so ready rises and the core performs the write.
       The fabric raised the request before the fall of ready had crossed, and it then ends the write with ERROR.
       BYPASS is 0 after the reset although the write ended with ERROR.
     - DR-6 does not cover it, because ready rose on a request level older than the request. The fabric now raises
       a quiet level once it sees ready low with no request up, and the core raises ready only after eight ``clk``
       cycles of the synchronized quiet level, so no request raised on an old ready level can still be in the
       synchronizer.
     - ``reset_handshake``, scenario 4: ``rst_n`` falls from 7.1 ns before to 7.7 ns after the write's address phase
       at 64 points, ERROR is required where the request reaches the core inside its reset, and CONTROL is read back
       after each reset
     - failed on the RTL of commit 1d03ecd: CONTROL read 0 after 4 of the 64 resets, first at 201.9 ns. Passes with
       the fix (bench run ``reset_handshake``, RTL of this change)
   * - DR-21
     - serious
     - ``ahb_hresetn`` is low at one ``hclk`` edge during ID read A, and read or write B has its address phase at the
       next edge. When the reset edge falls just after the core has taken A, the core still sees the request high for
       two ``clk`` edges, completes A and raises its acknowledge 0.8 to 0.9 ns after the reset edge. The acknowledge
       synchronizer has no reset, and B's request starts while it still reads low, so A's acknowledge ends B. B ends
       OKAY after 3 wait states, a read with A's data 0x43465231 and a write before the core has performed it.
     - DR-5 drops the acknowledge only once the core has seen the request fall, and DR-16 holds the payload but not
       the next request. The core now sends an engaged level (request seen, busy or acknowledge) to the fabric, and
       the fabric starts a request only when that level is low and three ``hclk`` edges have passed since its reset,
       so a late acknowledge of the abandoned access has fallen before B's request rises.
     - ``reset_handshake``, scenario 5: the reset at each of the first 8 edges of A's data phase, in four rounds that
       each start one ``hclk`` cycle later, with B a read and a write. B must end OKAY after at least 4 wait states,
       a read with B's data and a write read back at once.
     - failed on the RTL of commit 1d03ecd: at edge 2 in 3 of the 8 sweeps, first at 5136.9 ns, two reads returned
       A's data and one write ended OKAY after 3 wait states. Passes with the fix (bench run ``reset_handshake``,
       RTL of this change): every B ends OKAY after 8 wait states

The remaining testbench runs, ``workload`` and ``registers``, cover normal operation and the register map.

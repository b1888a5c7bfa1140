======================================================================
Run 21: interface probes on the RTL (wait states, BYPASS, clock ratio)
======================================================================

Run 21 is ``scripts/probe_interface.sh --self-test`` from a clean clone of commit 8e41fdb (RTL af80ea3), on 8 build
threads, alone on the host of runs 16 to 20. It took 2 min 8 s and ended with status 0: the probes pass on the RTL,
and each of the three broken copies of the RTL is caught.

.. code-block:: text

   git clone <repository> && cd <clone> && git checkout 8e41fdb && ln -s <empty folder> build
   THREADS=8 scripts/probe_interface.sh --self-test

The probe bench, ``tests/probes/cfr_probe_tb.sv``, drives the RTL of the block (Verilator 5.046, the same build
options as the random-start bench) with no samples flowing, both resets from power-up before each case, and an AHB
master that issues one transfer at a time or back to back. No metastability is modelled: each synchronizer resolves
in one cycle. The run is in CI (``make ci_probes``), so every CI run repeats these figures. It judges no timing or
layout; sign-off of release 1.2 (run 20) stands.

Wait states at the nominal clocks
---------------------------------

``clk`` 941 ps, ``hclk`` 2.5 ns, 64 phases of ``hclk`` against ``clk`` spread over the ``clk`` period. Each access
is timed after an access of each kind, with its address phase in the last cycle of that access (gap 0) or after 1
to 4 idle cycles. Register accesses are ID reads and COARSE_THRESHOLD writes, table accesses are reads and writes of
COARSE_TABLE0 with BYPASS_ACTIVE at 1, and core ERRORs are reads and writes of the unmapped address 0x0040. Wait
states count the cycles with ``ahb_hreadyout`` low before the end of an OKAY or before the first ERROR cycle.

.. list-table:: Wait states (64 accesses in each cell, every one with the count shown)
   :header-rows: 1

   * - Access
     - After an OKAY access, gap 0
     - After an ERROR, gap 0
     - Gap 1 to 4, after any kind
   * - register read or write
     - 7
     - 6
     - 6
   * - table read or write
     - 10
     - 9
     - 9
   * - ERROR decided by the core
     - 7
     - 6
     - 6

The count does not change with the phase of the clocks at this ratio. An access issued in the last cycle of an
access that ended OKAY waits one cycle more, for the previous acknowledge to fall through its synchronizer; the
second cycle of an ERROR gives that cycle. The probe requires 6 or 7 for registers and core ERRORs and 9 or 10 for
tables, the Interface's simulated counts (Interface, Wait states).

The access after setting BYPASS
-------------------------------

For ``hclk`` at 2, 2.5, 2.657 (nominal), 3, 3.5, 3.75 and 4 ``clk`` periods and 32 phases each, CONTROL was written
with 0 and then with 1, with a STATUS read, a table read or a table write in the last cycle of the write that sets
BYPASS.

.. code-block:: text

   FIGURE bypass_set 2.000 status_reads 32 active 32 table_accesses 64 okay 64
   FIGURE bypass_set 2.500 status_reads 32 active 32 table_accesses 64 okay 64
   FIGURE bypass_set 2.657 status_reads 32 active 32 table_accesses 64 okay 64
   FIGURE bypass_set 3.000 status_reads 32 active 32 table_accesses 64 okay 64
   FIGURE bypass_set 3.500 status_reads 32 active 32 table_accesses 64 okay 64
   FIGURE bypass_set 3.750 status_reads 32 active 32 table_accesses 64 okay 64
   FIGURE bypass_set 4.000 status_reads 32 active 32 table_accesses 64 okay 64

Every STATUS read found BYPASS_ACTIVE at 1 and every table access ended OKAY: BYPASS_ACTIVE rises at the third
``clk`` edge after the write, before the next access can reach the core.

Two close core resets over the clock ratio
------------------------------------------

For each ``hclk`` period, 32 phases of ``hclk`` and 16 gaps k: a core reset A of 2 ``clk`` cycles; a core reset B
of 2 ``clk`` cycles starting k ``clk`` edges after the core raised ready after A; and a COARSE_THRESHOLD write whose
address phase falls on the first ``hclk`` edge after the fabric has seen that ready. Once the core has recovered,
the threshold is read back. A fault is a write that ended with ERROR and was performed, or one that ended OKAY and
reads neither the written value nor the reset value.

.. code-block:: text

   FIGURE clock_ratio 2.000 cases 512 error_responses 160 faults 0
   FIGURE clock_ratio 2.250 cases 512 error_responses 246 faults 0
   FIGURE clock_ratio 2.500 cases 512 error_responses 239 faults 0
   FIGURE clock_ratio 2.657 cases 512 error_responses 288 faults 0
   FIGURE clock_ratio 2.750 cases 512 error_responses 319 faults 0
   FIGURE clock_ratio 3.000 cases 512 error_responses 384 faults 0
   FIGURE clock_ratio 3.250 cases 512 error_responses 335 faults 0
   FIGURE clock_ratio 3.500 cases 512 error_responses 383 faults 0
   FIGURE clock_ratio 3.750 cases 512 error_responses 392 faults 0
   FIGURE clock_ratio 4.000 cases 512 error_responses 416 faults 0
   FIGURE clock_ratio 4.500 cases 512 error_responses 512 faults 0
   FIGURE clock_ratio 5.000 cases 512 error_responses 478 faults 0
   FIGURE clock_ratio 5.500 cases 512 error_responses 512 faults 0
   FIGURE clock_ratio 6.000 cases 512 error_responses 512 faults 0
   FIGURE clock_ratio 6.500 cases 512 error_responses 512 faults 13
   FIGURE clock_ratio 7.000 cases 512 error_responses 512 faults 32
   FIGURE clock_ratio 7.500 cases 512 error_responses 512 faults 53
   FIGURE clock_ratio 8.000 cases 512 error_responses 481 faults 63
   FIGURE clock_ratio 9.000 cases 512 error_responses 416 faults 98

From 6.5 ``clk`` periods per ``hclk`` cycle, every fault is a write performed and ended with ERROR. Reset B comes
before the fabric's quiet level from A has fallen in the core, so the core raises ready eight edges after B; the
fabric, which saw A's ready and started the write, then sees B's low ready and ends the write with ERROR, while the
core takes the request on its new ready level. Up to 6 ``clk`` periods no case showed it.
The Integration notes (Clocks) therefore bound every ``hclk`` cycle to two to four ``clk`` periods. The probe
requires no fault up to 4 ``clk`` periods and at least one above 6, which shows that it reaches the case.

Broken copies
-------------

.. list-table::
   :header-rows: 1

   * - Fault (tests/faults/)
     - Change
     - Caught by
   * - bypass_active_late.patch
     - BYPASS_ACTIVE waits for 24 clear stages instead of 2
     - bypass_set: from 0 to 19 of 32 STATUS reads found BYPASS_ACTIVE at 1, from 0 to 34 of 64 table accesses
       ended OKAY
   * - table_load_stage.patch
     - one more table load stage
     - wait_states: table accesses took 10 or 11 wait states, 128 of them 11
   * - quiet_count_short.patch
     - ready after three cycles of the quiet level instead of eight
     - clock_ratio: faults from 3 ``clk`` periods (32 of 512 at 3, 95 at 4); none up to 2.75

Not covered: a synchronizer that resolves late (the Interface's late-resolution column is an argument, not a
simulation), hclk periods below 2 ``clk`` periods, and samples flowing during the probes.

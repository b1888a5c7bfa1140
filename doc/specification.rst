============================
rudderfish-cfr specification
============================

Design
======

The ``cfr`` block is a two-stage crest factor reduction engine for one transmit path of a 5G radio unit. It
takes complex baseband samples from the band combiner, subtracts a scaled cancellation pulse at each peak that
exceeds a programmed threshold, and passes the result to the predistorter a constant number of valid samples later.
The transmit front-end chip holds eight instances in a row, one per antenna path. Each instance is a flat hard macro
in ASAP7 of about 56,000 cells and six SRAMs, designed for 1.0625 GHz (941 ps) at the SS corner.

Samples enter on the west edge and leave on the east edge, and the units are placed in the order in which the data
passes through them. The coarse stage finds local peaks of the input above the coarse threshold and cancels each
with a 256-tap pulse from one of two pulse allocators. The fine stage interpolates the coarse result to four points
per sample, finds the largest local peak above the fine threshold in a window of two samples, and cancels it with a
64-tap pulse from one of the fine allocators. An AHB-Lite slave on the fabric clock holds the settings and counters,
and it loads the pulse tables while the path is in bypass.

.. list-table:: Units, west to east
   :header-rows: 1
   :widths: 24 56 20

   * - Unit
     - Function
     - Cells
   * - ``cfr_ingress``
     - input register, sample-enable tree, egress and output registers, ``m_axis_tvalid``
     - 510
   * - ``cfr_ahb_slave``
     - AHB-Lite protocol on ``hclk``, wait states while an access crosses
     - 93
   * - ``cfr_cdc_handshake``
     - four-phase request and acknowledge between ``hclk`` and ``clk``
     - 603
   * - ``cfr_regs``
     - register map, thresholds, bypass and its clear, counters
     - 1,970
   * - ``cfr_table_loader``
     - table reads and writes while bypass is active
     - 726
   * - ``cfr_coarse_detect``
     - squared magnitude, threshold and local-peak test
     - 2,850
   * - ``cfr_rsqrt`` (coarse)
     - piecewise-linear reciprocal square root
     - 1,348
   * - ``cfr_weight`` (coarse)
     - 12-bit complex weight
     - 4,206
   * - ``cfr_coarse_assign``
     - gives a peak to a free coarse allocator or drops it
     - 169
   * - ``cfr_delay_line`` (coarse)
     - alignment delay in a 128x64 two-port SRAM
     - 525
   * - ``cfr_pulse_alloc`` (2 coarse)
     - tap counter, 256-tap table, complex multiply and rounding
     - 3,980 each
   * - ``cfr_combine`` (coarse)
     - subtracts the coarse pulses and saturates
     - 473
   * - ``cfr_interp``
     - 8-tap polyphase interpolator for the phases 1/4, 1/2 and 3/4
     - 11,114
   * - ``cfr_fine_detect``
     - squared magnitudes of the four phases, local maxima, two-sample window
     - 8,662
   * - ``cfr_rsqrt``, ``cfr_weight`` (fine)
     - fine weight
     - 5,765
   * - ``cfr_delay_line`` (fine)
     - alignment delay in a 64x64 two-port SRAM
     - 517
   * - ``cfr_fine_assign``
     - one-cycle assignment loop with merge and drop
     - 338
   * - ``cfr_pulse_alloc`` (fine)
     - tap counter, 4 x 64-tap table, complex multiply and rounding
     - 3,969 each
   * - ``cfr_combine`` (fine)
     - subtracts the fine pulses and saturates
     - 473

The cell counts are those of synthesis with two fine allocators, without buffers. The top level's own cells (the
reset tree and the two zero-forcing counters) add about 150. The wrappers ``cfr_sram_sp256x32``,
``cfr_sram_tp128x64``, ``cfr_sram_tp64x64``, ``cfr_clock_gate``, ``cfr_sync`` and ``cfr_reset_sync`` contain all SRAM
macros, clock gates and synchronizers.

The number of fine allocators is the parameter ``FINE_ALLOCATORS`` of ``cfr`` (2 to 4, default 2). It is the only top
parameter, and it was chosen from the first full synthesis to come nearest the target of 50,000 cells. That synthesis
gave 60,777 cells with three fine allocators and 56,445 with two, so the block has two fine allocators and two fine
tables. Throughput does not depend on the value. It only sets how many fine peaks can be cancelled within one
64-sample pulse span.

Sample numbering
----------------

Input samples accepted after a core reset are numbered from 0. In this document x[n] is input sample n, c[n] is the
coarse result for that sample and y[n] is the block output for it.

The registered ``s_axis_tvalid`` is the sample enable. A step is one pulse of the sample enable, and step s is the
pulse that carries sample s through the leaves of the enable tree. An enabled register of depth d captures data
derived from sample j at step j + d - 1. While the stream is stopped (``s_axis_tvalid`` low), all enabled registers
hold their values. The stream is stopped after S when sample S was the last one accepted and all of its enable pulses
have propagated. Any register access through the crossing takes long enough to ensure this. The pipeline constants
that place register effects on this sequence (DC, AC, DF, AF, KC and KF) are listed under Latency.

Sample formats
==============

Arithmetic is bit exact, and the reference model is the reference for all results. Two operators are used
throughout.

* ``rhe(v, s)`` is v / 2^s rounded to the nearest integer, ties to even, computed on the signed integer v without error.
* ``sat(v, b)`` clamps v to the range -2^(b-1) to 2^(b-1) - 1.

.. list-table:: Formats
   :header-rows: 1
   :widths: 38 12 14 14 22

   * - Quantity
     - Bits
     - Signed
     - Unit
     - Packing
   * - sample I, Q (x, c, y, interpolated points)
     - 16
     - yes
     - 2^-15
     - {Q[31:16], I[15:0]}
   * - squared magnitude P, M
     - 32
     - no
     - 2^-30
     -
   * - threshold T
     - 16
     - no
     - 2^-15
     - register [15:0]
   * - squared threshold T2 = T * T
     - 32
     - no
     - 2^-30
     -
   * - reciprocal root r
     - 16
     - no
     - 2^-14
     -
   * - normalizing shift k
     - 4
     - no
     - 1
     -
   * - gain g
     - 16
     - no
     - 2^-16
     -
   * - weight wI, wQ
     - 12
     - yes
     - 2^-11
     - {wQ[23:12], wI[11:0]}
   * - table word hI, hQ
     - 16
     - yes
     - 2^-15
     - {hQ[31:16], hI[15:0]}
   * - pulse product pI, pQ
     - 16
     - yes
     - 2^-15
     - {pQ[31:16], pI[15:0]}

The squared magnitude is ``P = I*I + Q*Q``. Its largest value is 2^31, for I = Q = -32768, so it fits in 32 unsigned
bits.

Coarse stage
============

Detection
---------

Sample n is a coarse peak when all three conditions hold:

* ``P[n] > T2``
* ``P[n] >= P[n-1]``
* ``P[n] > P[n+1]``

On a flat top, the last sample of the run of equal values is the peak. After a core reset P[-1] is 0, because the
pipeline is cleared. The reset threshold 0xFFFF gives T2 = 0xFFFE0001, which is above the largest P, so no peak is
found until you lower the threshold.

Reciprocal square root
----------------------

The weight needs ``1/|x|``, which ``cfr_rsqrt`` forms from P (P >= 1 for any peak) with a 64-entry piecewise-linear
table. P is first normalized by an even shift. The shift k is the smallest value in 0 to 15 for which
``Pn = P << 2k`` has bit 31 or bit 30 set. The segment index i and the 10-bit fraction f are then taken as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Case
     - Segment i
     - Fraction f
   * - Pn[31] = 1
     - 32 + Pn[30:26]
     - Pn[25:16]
   * - Pn[31] = 0
     - Pn[29:25]
     - Pn[24:15]

Segment i starts at m_i = 1/4 + i/128 for i < 32 and at m_i = 1/2 + (i - 32)/64 for i >= 32, so the table covers
mantissas from 1/4 to 1. The table holds ``base[i] = round(16384 / sqrt(m_i))``, rounded to nearest, and the slope
``delta[i] = base[i] - base[i+1]``, where base[64] = 16384 is the value at the end of the last segment. The result is

.. code-block:: text

   r = base[i] - ((delta[i] * f) >> 10)

r is an unsigned 16-bit value in units of 2^-14, in the range 16385 to 32768, and the unit outputs r and k. Together
they give ``1/sqrt(P * 2^-30) ~= r * 2^-14 * 2^(k-1)``.

The integers below follow from the formula and are the ones the reference model holds. Its self test
(``python3 model/cfr_model.py --self-test``) checks them against the formula, and the model is the reference.

.. csv-table:: Reciprocal square root table
   :header: "i", "base", "delta", "i", "base", "delta", "i", "base", "delta", "i", "base", "delta"

   0, 32768, 500, 16, 26755, 274, 32, 23170, 353, 48, 18919, 194
   1, 32268, 478, 17, 26481, 267, 33, 22817, 338, 49, 18725, 189
   2, 31790, 458, 18, 26214, 258, 34, 22479, 324, 50, 18536, 182
   3, 31332, 438, 19, 25956, 251, 35, 22155, 310, 51, 18354, 178
   4, 30894, 420, 20, 25705, 243, 36, 21845, 297, 52, 18176, 172
   5, 30474, 404, 21, 25462, 237, 37, 21548, 285, 53, 18004, 167
   6, 30070, 388, 22, 25225, 231, 38, 21263, 275, 54, 17837, 163
   7, 29682, 373, 23, 24994, 224, 39, 20988, 264, 55, 17674, 159
   8, 29309, 360, 24, 24770, 218, 40, 20724, 254, 56, 17515, 154
   9, 28949, 347, 25, 24552, 213, 41, 20470, 245, 57, 17361, 150
   10, 28602, 334, 26, 24339, 207, 42, 20225, 237, 58, 17211, 147
   11, 28268, 323, 27, 24132, 202, 43, 19988, 228, 59, 17064, 143
   12, 27945, 313, 28, 23930, 197, 44, 19760, 221, 60, 16921, 139
   13, 27632, 302, 29, 23733, 192, 45, 19539, 213, 61, 16782, 136
   14, 27330, 292, 30, 23541, 187, 46, 19326, 207, 62, 16646, 132
   15, 27038, 283, 31, 23354, 184, 47, 19119, 200, 63, 16514, 130

Weight
------

``cfr_weight`` turns the peak sample (I, Q), its threshold T and the root (r, k) into a complex weight that scales
the pulse so that the peak is brought down to the threshold.

.. code-block:: text

   t  = T * r                                  32 bits
   tr = (t << k) >> 14                         exact, up to 47 bits before the shift
   g  = min(65535, max(0, 65536 - tr))         units 2^-16, g ~= 1 - T/|x|
   wI = sat(rhe(I * g, 20), 12)
   wQ = sat(rhe(Q * g, 20), 12)

Pulse products
--------------

Each allocator, coarse or fine, multiplies its weight by one table word per valid sample. The complex product is
rounded half to even and saturated to 16 bits.

.. code-block:: text

   pI = sat(rhe(hI*wI - hQ*wQ, 11), 16)
   pQ = sat(rhe(hI*wQ + hQ*wI, 11), 16)

An idle allocator contributes 0. From ``start`` to the product of tap 0 an allocator has five stages (tap address,
registered SRAM read, two multiply stages, round and saturate).

Coarse allocation and combine
-----------------------------

There are two coarse allocators, and each owns one coarse table of 256 taps. An allocator holding peak m with weight
w adds ``p(w, h[k])`` to the subtraction for c[m - 128 + k], for k = 0 to 255, so tap 128 meets the peak sample. It is
free for a new peak m' when m' >= m + 256, or when it is idle.

A peak goes to the lowest-numbered free allocator and is counted in COARSE_PEAKS. With no allocator free, the peak is
dropped and counted in COARSE_DROPS.

The coarse combine subtracts both products from the delayed input and saturates the result.

.. code-block:: text

   c = sat(x_delayed - p_coarse0 - p_coarse1, 16)      per component

The coarse result must saturate (Design review, DR-3). The fine delay line stores 16-bit I and Q, and a wrapped
sample there would look like a full-scale step to the fine detector.

Fine stage
==========

Interpolator
------------

``cfr_interp`` computes the points at n + 1/4, n + 1/2 and n + 3/4 from eight coarse results around sample n. Phase 0
is c[n] itself.

.. code-block:: text

   u_phi[n] = sat(rhe(sum over j = 0..7 of g_phi[j] * c[n-3+j], 14), 16)      per component, phi = 1, 2, 3

.. list-table:: Interpolator coefficients (units 2^-14)
   :header-rows: 1
   :widths: 12 11 11 11 11 11 11 11 11

   * - Phase
     - g[0]
     - g[1]
     - g[2]
     - g[3]
     - g[4]
     - g[5]
     - g[6]
     - g[7]
   * - 1
     - -203
     - 820
     - -2424
     - 14642
     - 4588
     - -1414
     - 441
     - -66
   * - 2
     - -174
     - 862
     - -2606
     - 10110
     - 10110
     - -2606
     - 862
     - -174
   * - 3
     - -66
     - 441
     - -1414
     - 4588
     - 14642
     - -2424
     - 820
     - -203

Each row sums to 16384, so the DC gain is 1. Because c[j] is 0 for j < 0, the points of samples -4 to -1 already
depend on c[0] to c[3] and are processed like any other.

Fine detection
--------------

The detector works on the sequence of four points per sample, v[4n] = c[n] and v[4n + phi] = u_phi[n], and on their
squared magnitudes ``M[q] = vI*vI + vQ*vQ`` (32 bits). Point q is a candidate when all three conditions hold:

* ``M[q] > Tf2``, where Tf2 is the square of the fine threshold
* ``M[q] >= M[q-1]``
* ``M[q] > M[q+1]``

The right neighbour of the phase 3 point of sample n is the phase 0 point of sample n + 1, so the detector waits one
sample for it.

At step n the window holds sample n - 1 in the older slot and sample n in the newer slot, eight points in all. The
report of step n is the candidate with the largest M among the window's candidates. On equal M the earlier point
wins, which means the older slot first and then the lower phase. A window without a candidate gives no report. A
report carries the position, the slot, the complex point value and the threshold T of that point. The position is
a sample count modulo 256 with the phase. The count is not the sample number: a sample that enters the newer slot at
the k-th step after a core reset carries k mod 256. Only the equality of two positions matters to the assignment
rules, so the offset has no effect on the result.

A peak is normally reported twice, from the newer slot and then from the older slot at the next step. It is reported
first from the older slot when a larger neighbour in the newer slot hid it the step before.

The fine weight is formed from the report by a second ``cfr_rsqrt`` and ``cfr_weight``, with M as P, the point value as
the sample and the point's T. The report's fields travel alongside (parameter ``TAG_WIDTH`` of both units).

Fine allocation
---------------

There are two fine allocators (``FINE_ALLOCATORS``). Each owns one fine table that holds the 64-tap pulse at four
fractional phases, addressed as {phase[1:0], tap[5:0]}. An allocator holding position (m, phi) with weight w adds ``p(w,
f[phi*64 + k])`` to the subtraction for y[m - 32 + k], for k = 0 to 63. For a report at sample m' it is busy while
m' < m + 64 and free when m' >= m + 64, or when it is idle. Positions are compared modulo 256. An allocator's record
is kept through the 64th step after its start, the last step at which a report can fall before m + 64, which also
keeps the modulo distance from wrapping.

``cfr_fine_assign`` decides each report in one cycle, and the allocator state written at step n is what step n + 1
compares with. For the report of step n at position (m', phi') the first matching rule applies.

1. If a busy allocator holds the same (m', phi'), the report merges. Nothing changes, and FINE_MERGES counts it.
2. If the report of step n - 1 existed, had position (m', phi') and was dropped, this report is dropped too and is not
   counted (Design review, DR-2).
3. If an allocator is free, the lowest-numbered one takes (m', phi') and the weight, and FINE_PEAKS counts it.
4. Otherwise the report is dropped, and FINE_DROPS counts it.

A pulse started from an older-slot report begins one sample earlier than one started from a newer-slot report, so
the pulse centre meets its peak whichever slot reported it first (Design review, DR-1).

The fine combine subtracts the products of all fine allocators from the fine delay line's output and saturates.

.. code-block:: text

   y = sat(c_delayed - sum of the fine products, 16)      per component

Threshold changes
=================

``cfr_regs`` computes T2 from a written T with a multiplier and updates T and T2 in the same cycle, so a
comparison cannot see one without the other.

The coarse comparison of sample n uses the (T, T2) pair in effect at step n + DC. That T travels down the pipeline with
the peak to the weight computation, so a peak is detected and weighted with one threshold even when you write the
register between the two (Design review, DR-9).

Each fine point is compared with the fine threshold once, when its sample enters the newer slot, which happens at
step n + DF for the points of sample n. The comparison result and that threshold move with the point into the older
slot. A peak that is reported twice therefore carries the same threshold both times, even if the register changed
between the two reports.

Bypass
======

CONTROL.BYPASS resets to 1. While it is 1 no peak is assigned to an allocator, no counter counts, and the fine
assignment forgets its previous report, so rule 2 does not apply to the first report after bypass. Detection keeps
running. With no pulses active, the output equals the input delayed by the latency L.

Setting BYPASS (writing 1 while it is 0) clears all allocators and all products in flight, whether or not samples are
flowing. The clear is a level that registers distribute to the allocator banks, and it opens their clock gates in the
same way as a reset. This matters when the stream is stopped, because the allocator banks then receive no clock edges,
and a synchronous clear could not reach them otherwise (Design review, DR-10 and DR-17).

BYPASS_ACTIVE rises at the third rising edge of ``clk`` after the edge at which the write sets BYPASS, once the clear
has been clocked into all allocators. From then on the table loader owns the four pulse tables (two coarse and two
fine). Writing 1 again while BYPASS is 1 changes nothing. Clearing BYPASS drops BYPASS_ACTIVE in the same cycle and
returns the tables to the allocators at once. The output carries the transient of any pulses that the clear cut
short.

For a stream stopped after S when BYPASS is set, the effect in samples is as follows.

* Coarse contributions to c[j] are kept only for j <= S - KC.
* Fine contributions to y[j] are kept only for j <= S - KF.
* A peak whose assignment step comes after S is assigned only if BYPASS is 0 again by that step.

Coarse peak n is assigned at step n + AC, and the report of the window (n - 1, n) at step n + AF. If you set BYPASS
while samples flow, the cut falls between two steps that depend on the timing of the crossing. Peak assignment and the
counters stop at that cut, and the allocators are cleared two ``clk`` cycles later, so pulses in progress still
contribute to the samples of the steps in those two cycles.

Resets
======

Core reset
----------

``rst_n`` is sampled by two flops in ``cfr_reset_sync`` and distributed by a tree of registers, so each unit has a
local synchronous reset. You must hold ``rst_n`` low for at least 2 ``clk`` cycles with ``clk`` running, so that it
is sampled low at one rising edge at least.
Every clock gate is opened while its local reset is asserted, because a synchronous reset cannot reach a register bank
whose clock is stopped (Design review, DR-4). At power-up this also clears banks that would otherwise stay unknown.

A core reset alone returns all core registers to their reset values. BYPASS is 1, both thresholds are 0xFFFF, the
counters are 0, the allocators are idle and the pipeline registers are 0. The core half of the handshake is reset as
described below. Let e be the first rising edge of ``clk`` at which ``rst_n`` is sampled low. Samples presented from
edge e + 1 on are dropped, ``m_axis_tvalid`` is 0 from edge e + 4, and the core's internal reset, which ends every
access in the core, begins at edge e + 4. Let r be the first rising edge of ``clk`` at which ``rst_n`` is sampled high.
Samples presented at edges r and r + 1 are dropped, and sample 0 is the first one presented with ``s_axis_tvalid`` high
from edge r + 2 on. If ``rst_n`` rises within the synchronizer's setup and hold window, either that edge or the next one
can be r.

The SRAMs are not cleared. The pulse tables keep their contents, and the delay lines still hold samples from before
the reset. To keep those samples out of the result, two points are forced to 0 (Design review, DR-4 and DR-15).

* The coarse result c is forced to 0 until sample 0 reaches the coarse combine. The forcing sits ahead of the
  interpolator and the fine delay line, so no stale sample from the coarse delay line reaches the fine detector.
* The block output is forced to 0 until sample 0 reaches the output. This covers the stale words of the fine delay
  line.

In model terms c[j] = 0 and y[j] = 0 for all j < 0, whatever the SRAMs hold, and the first L outputs after a core
reset are 0.

The fabric logic is not affected by a core reset. The core performs no access while it is in reset, and the register
port recovers when the core's ready level has crossed back to the fabric. Ready rises at the eighth consecutive ``clk``
edge after the handshake's local reset has fallen at which the synchronized quiet level of the fabric is high (see
Handshake across resets), which is edge r + 11 at the earliest, or later if ``ahb_hresetn`` rises after ``rst_n``. The
fabric sees it two ``hclk`` edges later, plus up to one ``hclk`` period for the phase of the two clocks. An access
accepted before then ends with ERROR, and one accepted afterwards ends normally.

Fabric reset
------------

``ahb_hresetn`` is used directly as the synchronous reset of the fabric logic. A single rising edge of ``hclk`` with
``ahb_hresetn`` low resets the AHB slave and the fabric half of the handshake. The datapath, its settings and the
counters are not affected, and samples keep flowing. The first transfer accepted afterwards is one whose address phase
falls on the first ``hclk`` edge at which ``ahb_hresetn`` is high. Its request starts no earlier than the third
``hclk`` edge after the reset, and only once the core has dropped its engaged level, so an access that the reset
abandoned finishes in the core first.

Power-up
--------

The acknowledge, ready and engaged synchronizers on the fabric side and the request and quiet synchronizers on the
core side have no reset. They only become defined once the resets on both sides have cleared the levels they sample and those values
have passed both flops. At power-up you must therefore hold ``ahb_hresetn`` low for at least three rising edges of
``hclk`` while ``rst_n`` is low and ``clk`` is running, and start no access before then. A four-state simulation
with both resets at their minimum length showed the fabric's synchronizer still unknown at the third ``hclk`` edge.

Handshake across resets
-----------------------

Each access crosses between ``hclk`` and ``clk`` through one four-phase handshake. The fabric side drives a request
level and holds the payload (16-bit address, write flag and 32-bit write data). The core side drives an acknowledge
level and holds the 32-bit read data and an error flag. Each level crosses through a two-flop ``cfr_sync``. The
handshake must survive a reset of either side, and the following rules achieve that.

* The fabric starts a request only when the synchronized acknowledge and engaged levels are low. The core drives
  engaged while it sees the request, is busy or holds its acknowledge. After a fabric reset the fabric also waits
  three ``hclk`` edges, so that a request from before the reset shows in engaged first, and a late acknowledge of an
  abandoned access cannot end the next one (Design review, DR-21).
* The payload and read-data registers have no reset. After a fabric reset the payload is held unchanged until the
  core must have seen the request fall, so the core cannot capture a half-cleared payload. A core reset does not
  clear read data that the fabric is about to capture (Design review, DR-16).
* The core acts on a request only after the fabric has been quiet since its reset. The fabric drives quiet while
  ``ahb_hresetn`` is high, it sees ready low and it has no request up, and then it can raise none, so a quiet level seen
  for eight ``clk`` cycles means that no request raised on an old ready level is still in the synchronizer. The core
  signals that it acts on requests as the ready level, which is synchronized into ``hclk``. While ready is low, new
  accesses and any request already waiting end with ERROR (Design review, DR-6 and DR-20).
* The core watches the request while it is busy. An access whose request falls, which only a fabric reset causes,
  runs to its end without an acknowledge (Design review, DR-5).
* An acknowledge that the fabric has already seen takes priority over a low ready level, so an access that the core
  completed just before its reset ends with the core's response and data.

With these rules no access is performed twice or left waiting, and none is lost without an ERROR response unless a
fabric reset abandoned it. The Interface, section Resets and accesses, gives the outcome of each case as seen on the
bus.

Latency
=======

Each enabled stage advances once per valid sample, so the latency is constant in valid samples whatever the valid
pattern. Output number k after a core reset (counted from 0) carries y[k - L]. L is 206 valid samples against a
limit of 208, and the testbench measures 206 in every run.

The budget below gives the stage counts that add up to L. Steps are counted from the sample register at the leaves
of the enable tree, which takes sample n at step n. The coarse combine delivers c[n] at step n + 146, the fine combine
y[n] at step n + 204, and the output register y[n] at step n + 206. Stages can move between steps, but the total may
not exceed 208.

.. list-table:: Latency budget
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Samples
   * - coarse alignment, half pulse (128) plus detection to subtraction (18)
     - 146
   * - fine alignment, half pulse (32) plus detection to subtraction (26)
     - 58
   * - egress register
     - 1
   * - output register
     - 1
   * - total
     - 206

.. list-table:: Detection to subtraction
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Coarse
     - Fine
   * - interpolator look-ahead
     -
     - 4
   * - interpolator pipeline
     -
     - 2
   * - squared magnitude
     - 2
     - 2
   * - local peak with one sample of look-ahead
     - 2
     -
   * - wait for the next sample's phase 0 point
     -
     - 1
   * - window and threshold
     -
     - 2
   * - reciprocal square root
     - 3
     - 3
   * - weight
     - 4
     - 4
   * - assignment
     - 1
     - 1
   * - table address and read
     - 2
     - 2
   * - multiply
     - 2
     - 2
   * - round and add
     - 1
     - 1
   * - combine
     - 1
     - 1
   * - hold for an older-slot pulse
     -
     - 1
   * - total
     - 18
     - 26

The free-running registers of the enable tree and of the reset tree cost clock cycles but no samples. The coarse
delay line holds 145 samples and the fine one 57, so that each combine receives its sample in the step before it
delivers it. After a core reset the coarse result is forced to 0 for 146 steps and the output for 206.

The pipeline constants that place register effects on the sample sequence are fixed by the RTL.

.. list-table:: Pipeline constants
   :header-rows: 1
   :widths: 10 70 20

   * - Name
     - Meaning
     - Value (steps)
   * - DC
     - sample n is compared with the coarse threshold at step n + DC
     - 3
   * - AC
     - coarse peak n is assigned at step n + AC
     - 12
   * - DF
     - the points of sample n are compared with the fine threshold at step n + DF
     - 156
   * - AF
     - the report of the window (n - 1, n) is assigned at step n + AF
     - 165
   * - KC
     - with the stream stopped after S, c[j] has left the coarse combine for j <= S - KC
     - 146
   * - KF
     - with the stream stopped after S, y[j] has left the fine combine for j <= S - KF
     - 204

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 24 20 20 14 22

   * - Instance
     - Macro
     - Wrapper
     - Size (um)
     - Use
   * - coarse tables 0, 1
     - fakeram7_256x32
     - ``cfr_sram_sp256x32``
     - 8.36 x 42.0
     - 256 taps
   * - fine tables 0, 1
     - fakeram7_256x32
     - ``cfr_sram_sp256x32``
     - 8.36 x 42.0
     - 64 taps at 4 phases
   * - coarse delay line
     - fakeregfile_128x64
     - ``cfr_sram_tp128x64``
     - 8.36 x 33.6
     - up to 256 samples, two per word
   * - fine delay line
     - fakeregfile_64x64
     - ``cfr_sram_tp64x64``
     - 8.36 x 28.0
     - up to 128 samples, two per word

Each macro is instantiated only inside its wrapper, as ``u_macro``. The SRAM clock is the ungated ``clk``. The read
data of each macro is registered straight out of the macro with no logic before that register, because its
clock-to-data time at SS is planned at 330 ps (see Sizes and margins).

The delay lines write one word every second valid sample and read one word every second valid sample at a fixed
address offset, so their two ports do not address one word in the same cycle. The write mask of the two-port macros
is tied, because a whole word is always written.

Simulation uses the project's own models of the three macros. They are written from the macros' Liberty pins,
because the kit's two-port models have different ports and its single-port model ORs write data into the stored word.

The SRAM Liberty views are typical only. Figures that rest on them are estimates, and the timing constraints derate
the macros by 10%. For static IR drop each 256x32 macro is taken at 1.2 mW and each two-port macro at 2.0 mW.

Clocking and test
=================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 26 22 20 20

   * - Clock
     - Function
     - Period, ``func``
     - Period, ``shift``
     - Uncertainty, setup / hold
   * - ``clk``
     - core, datapath and SRAMs
     - 941 ps (1.0625 GHz)
     - 10 ns
     - 28 ps / 8 ps
   * - ``hclk``
     - fabric, AHB slave
     - 2.5 ns (400 MHz)
     - 10 ns
     - 75 ps / 8 ps

The two clocks are asynchronous. Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip
variation. Each crossing is bounded to one core period with ``set_max_delay`` and excluded from hold with
``set_false_path -hold``. No clock groups are used, so no crossing goes unchecked.

The input register captures ``s_axis_tdata`` when ``s_axis_tvalid`` is high, and the registered valid is the sample
enable. It is fanned out through two levels of replicated free-running registers, each driving at most about eight
copies, and the sample data passes through the same number of plain registers, so enable and data reach the leaves
together. Each datapath register bank (16 to 64 flops, one per pipeline stage of a unit) is clocked through a separate
``cfr_clock_gate``, about 300 in all.

.. code-block:: text

   gated_clk = ICG(clk, enable = en | rst | clear, test_enable = scan_en)

Inside a bank the next value is the reset value while ``rst`` or ``clear`` is asserted. ``rst`` is the unit's local
copy of the core reset and ``clear`` the local copy of the bypass clear, which only the allocators have. Reset values
of datapath registers are 0. Flops have a synchronous reset or none, because the ASAP7 scan flops have no
asynchronous reset. The only latches are the ones inside the kit's clock-gate cell (ICGx2_ASAP7_75t_L).

Scan is full scan with SDFH flops, stitched by location after synthesis into eight chains. Chains 0 to 6 are on
``clk`` and chain 7 is on ``hclk``. No chain mixes clocks, so no lockup latches are needed. ``scan_en`` drives the
test enable of all clock gates. In ``func`` it is held at 0 by case analysis. In ``shift`` it is a timed input on
both clocks, because its fall at the end of shift must reach all scan flops and clock-gate test enables within one
cycle (Design review, DR-7).

Floorplan
=========

The die is a 4:1 rectangle with the long side east to west, because the block sits in a row of eight paths. The
floorplan script derives it from the synthesized area, and the core lies inside it with a margin of 1.08 um (four
rows) on each side. The die is fixed at RTL freeze.

The units are placed west to east in data-flow order, in five bands. Each band is a placement region over the full
core height, less the macro keep-outs in it and a spine along the block. The band widths are set from the synthesized
cell area (buffers left out) so that every band is filled to the same utilization of its free area, which comes to
50.7%.

.. list-table:: Bands (die x coordinate, flow of commit 9a784c2)
   :header-rows: 1
   :widths: 16 56 14 14

   * - x (um)
     - Contents
     - Cell area (um2)
     - Macros
   * - 1.08 to 14.80
     - reset synchronizer, AHB slave, handshake, registers, table loader
     - 458.2
     - none
   * - 14.80 to 58.00
     - coarse detector, reciprocal root, weight, assignment, coarse delay line
     - 1,219.7
     - 1
   * - 58.00 to 107.73
     - coarse tables 0 and 1 with their allocators between them, coarse combine
     - 1,107.9
     - 2
   * - 107.73 to 228.58
     - interpolator, fine detector, reciprocal root, weight, fine delay line
     - 3,850.7
     - 1
   * - 228.58 to 279.72
     - fine assignment, fine tables 0 and 1 with their allocators between them, fine combine
     - 1,153.6
     - 2

The spine is a strip of eight rows (2.16 um) along the north core edge (y from 66.96 to 69.12 um). It holds the
cells that serve every band: the ingress with its input register at the west pins, its enable tree and its output
register at the east pins, the reset tree and the two zero-forcing counters. It lies on the north edge so that each
band is one piece from the macros up, because the placer sees only the bounding box of a region. Each macro belongs
to its band's placement group, so global placement treats it as an obstacle and puts no cells over it.

All macros stand against the south core edge. Each delay line stands at the east end of its band in R0, with its pins
facing west toward its own write and read registers. The pulse tables of a band stand in pairs that face each other
across their two allocators. The western table of a pair is mirrored (MY) with its pins facing east, and the eastern
one is in R0 with its pins facing west. The fine tables sit beside the fine assignment, because the decision and its
weight must reach both fine allocators and their table address in the next cycle. The table load bus runs east from
the loader through pipeline registers.

Each macro has a halo of 1.08 um on its three open sides. Beside its pins, a channel of 2.16 um is kept free of
logic for the hold buffers at the SRAM inputs, because a halo is a keep-out (Design review, DR-14). Neither the halo
nor the channel belongs to any placement region, so global placement puts no cell there.

All signal pins are on M4, on the west edge except the output stream, which is on the east edge. The Integration
notes, section Pins and edges, give their order. The north and south edges have no pins, because they abut the
neighbouring paths. Signals are routed on M2 to M7.

In the power grid, M1 and M2 follow the cell rows, and straps on M5 and M6 run over the logic. Straps on M7 are the
block's power pins, on which the chip grid lands. A macro grid joins the SRAMs' M4 power pins to M5. Static IR drop
must stay within 3% of the supply on each rail, fed from the M7 pins.

SLVT cells may be at most 28% of all cells, and LVT is unrestricted. After placement no datapath register drives more
than 24 sinks. This is met by cloning from placed timing.

Sizes and margins
=================

Core and die
------------

The six macros cover 1,919.5 um² (four at 351.1 um², one at 280.9 um² and one at 234.1 um²), and synthesis of the
frozen RTL gives 7,900.0 um² of cells (commit 1d03ecd). At 52% utilization of the core, macros included, the core
needs

.. code-block:: text

   (7,900.0 + 1,919.5) / 0.52 = 18,883.7 um²

With a die of height H and width 4H and a margin of 1.08 um, the core is (4H - 2.16) x (H - 2.16). Solving for
18,883.7 um² gives H = 70.06 um. The core height is then rounded up to whole pairs of rows (0.54 um), so that the
power rails start and end alike. This gives a core of 278.64 x 68.04 um (252 rows) in a die of 280.80 x 70.20 um,
at 51.8% utilization.

The tallest macro is 42.0 um, which leaves 26.04 um of the core above the macro row. The six macros are 50.16 um wide
in all, far less than the core width.

The densest pins are those of the AHB-Lite port, 91 on the southern 31.1 um of the west edge, one per 0.34 um against
an M4 track pitch of 0.048 um.

SRAM read path
--------------

The sign-off model of the 256x32 macro gives 218 ps from clock to read data, and 240 ps with the 10% derate. The
kit's cells are 34% to 46% slower at SS than at TT, so the RTL plans for about 330 ps (Design review, DR-11). With
941 ps less 28 ps of setup uncertainty, that leaves 583 ps for the wire to the capture register and its setup. The
capture register sits beside the macro, and the slow-corner report must show at least 90 ps of slack on these paths,
so that they still close if the real clock-to-data time is 330 ps instead of 240 ps.

Hold buffers
------------

The SRAM inputs need 50 ps of hold, and the registers that drive them are close by, so at FF each input needs about
two buffers of delay. The four single-port macros have 42 inputs each (chip enable, write enable, 8 address and 32
data bits). The two-port macros have 80 and 78 inputs, without the tied write mask. That gives 326 inputs and about
650 hold buffers. At the BUFx2 size of 0.073 um² they take about 48 um², but they must sit near the pins, which is why
the channels outside the halos are kept free. A 256x32 macro needs about 84 buffers (6.1 um²) in a channel of 2.16 x
42.0 um (90.7 um²), and the larger two-port macro about 160 buffers (11.7 um²) in 2.16 x 33.6 um (72.6 um²), so the
channels are at most 16% full.

Other margins
-------------

* Latency is 206 valid samples against a limit of 208, a margin of 2.
* The input runs at 983.04 Msps on a 1062.5 MHz clock, so 92.5% of cycles carry a valid sample.
* The macros take 8.8 mW in all for the IR-drop analysis (four at 1.2 mW and two at 2.0 mW).

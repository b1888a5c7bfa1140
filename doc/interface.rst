========================
rudderfish-cfr interface
========================

The ``cfr`` block takes a stream of complex samples on the core clock ``clk``, cancels the peaks above its thresholds
and delivers the result on a second stream a constant number of valid samples later. Its settings, counters and pulse
tables are reached through an AHB-Lite slave on the fabric clock ``hclk``, which is asynchronous to ``clk``. The
arithmetic and the internal pipeline are described in the Specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk``
     - input sample, I in [15:0], Q in [31:16], Q1.15 signed
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - input sample valid (there is no ``tready``)
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - output sample, same format
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - output sample valid
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 2.5 ns
   * - ``ahb_hresetn``
     - in
     - 1
     - ``hclk``
     - synchronous reset of the fabric logic, active low
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - ``hclk``
     - byte address, every bit decoded
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - transfer size, only 3'b010 (32 bits) is legal
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - bus ready
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs, chains 0 to 6 on ``clk`` and 7 on ``hclk``
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

The top module has one parameter, ``FINE_ALLOCATORS`` (2 to 4). It sets the number of fine allocators and fine pulse
tables, and software can read it from CONFIG. The block is built with its default of 2.

Sample stream
=============

A sample is accepted at each rising edge of ``clk`` at which ``s_axis_tvalid`` is high, unless the core is in reset.
There is no backpressure, so any pattern of valid cycles is accepted, back-to-back samples included. The block is
sized for the radio's rate of 983.04 Msps, which is 92.5% of the ``clk`` cycles.

For each accepted sample the block delivers one output sample, with ``m_axis_tvalid`` high for one cycle. The output
repeats the input's pattern of valid cycles a fixed number of ``clk`` cycles later, and the receiver must take all
valid outputs. Sample ``m_axis_tdata`` only while ``m_axis_tvalid`` is high.

The latency is constant in valid samples whatever the valid pattern. Output number k after a core reset (counted from
0) carries y[k - L], where y is the block's result for each input sample and L is the latency given in the
Specification, section Latency. The output is saturated to Q1.15. With BYPASS set and no pulse in progress, y[n] is
the input sample x[n], so the output is the input delayed by L valid samples.

After a core reset the first L outputs are forced to 0, because the delay lines still hold samples from before the
reset. Outputs that were still in flight when the reset began are lost.

AHB-Lite slave
==============

Transfers
---------

The slave is a 32-bit AHB-Lite slave on ``hclk``. A transfer is accepted in its address phase when ``ahb_hsel``,
``ahb_htrans[1]`` (NONSEQ or SEQ) and ``ahb_hready`` are high. IDLE and BUSY transfers are answered OKAY with no wait
state. Each accepted transfer is handled separately, so a burst is a series of single 32-bit accesses.

Some errors are decided at once on the fabric side. Any other access crosses to the core through a four-phase
handshake, and the slave holds ``ahb_hreadyout`` low, with ``ahb_hresp`` at 0, until the core answers. Because the
slave holds ``ahb_hreadyout`` low until an access has ended, two accesses never overlap, in the slave or in the core.

The number of wait states is not fixed, so a testbench must wait for ``ahb_hreadyout`` rather than count cycles.
The table below gives the counts simulated at the nominal clock periods over the phases of the two clocks (run 21).
The larger count is that of an access whose address phase falls in the last cycle of an access that ended OKAY. A
synchronizer flop that resolves late can add up to two wait states to an access that crosses. That case was not
simulated.

.. list-table:: Wait states
   :header-rows: 1
   :widths: 50 20 30

   * - Access
     - Simulated
     - With late resolution
   * - register read or write
     - 6 or 7
     - up to 9
   * - table read or write
     - 9 or 10
     - up to 12
   * - ERROR decided by the core, before the two ERROR cycles
     - 6 or 7
     - up to 9

Write data is taken from ``ahb_hwdata`` in the data phase. Read data is valid on ``ahb_hrdata`` in the cycle in which
a read ends OKAY.

An ERROR is the standard two-cycle response. In the first cycle ``ahb_hreadyout`` is 0 and ``ahb_hresp`` is 1, and in
the second both are 1. An ERROR decided at once has no wait states before it.

.. list-table:: Responses
   :header-rows: 1
   :widths: 50 20 30

   * - Access
     - Decided
     - Response
   * - ``ahb_hsize`` not 3'b010, or ``ahb_haddr[1:0]`` not 0
     - at once
     - ERROR, nothing is done
   * - any access while the core is not ready (in reset, or not yet recovered from one)
     - at once
     - ERROR, nothing is done
   * - unmapped address
     - by the core
     - wait states, ERROR, nothing is done
   * - table access while STATUS.BYPASS_ACTIVE is 0
     - by the core
     - wait states, ERROR, nothing is done
   * - write to a read-only register
     - by the core
     - wait states, OKAY, the write is ignored
   * - any other access
     - by the core
     - wait states, OKAY

Register map
============

Each register is 32 bits wide at a byte address in ``ahb_haddr[15:0]``. All 16 address bits are decoded, and any
address not listed below is unmapped. Unlisted bits read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 14 36

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x43465231
     - constant ("CFR1")
   * - 0x0004
     - CONTROL
     - RW
     - 0x00000001
     - [0] BYPASS
   * - 0x0008
     - STATUS
     - RO
     - 0x00000001
     - [0] BYPASS_ACTIVE, [2:1] coarse allocators busy, [7:4] fine allocators busy
   * - 0x000C
     - COARSE_THRESHOLD
     - RW
     - 0x0000FFFF
     - [15:0] T, units 2^-15 of full scale
   * - 0x0010
     - FINE_THRESHOLD
     - RW
     - 0x0000FFFF
     - [15:0] T, units 2^-15 of full scale
   * - 0x0014
     - COUNTER_CLEAR
     - WO, reads 0
     -
     - a write of any value clears all counters
   * - 0x0018
     - CONFIG
     - RO
     - 0x00000002
     - [2:0] number of fine allocators
   * - 0x0020
     - COARSE_PEAKS
     - RO
     - 0
     - [15:0] coarse peaks assigned
   * - 0x0024
     - COARSE_DROPS
     - RO
     - 0
     - [15:0] coarse peaks dropped
   * - 0x0028
     - FINE_PEAKS
     - RO
     - 0
     - [15:0] fine reports assigned
   * - 0x002C
     - FINE_MERGES
     - RO
     - 0
     - [15:0] fine reports merged
   * - 0x0030
     - FINE_DROPS
     - RO
     - 0
     - [15:0] fine reports dropped
   * - 0x1000 to 0x13FC
     - COARSE_TABLE0
     - RW in bypass
     - none
     - word {hQ, hI}, tap = (address >> 2) & 255
   * - 0x1400 to 0x17FC
     - COARSE_TABLE1
     - RW in bypass
     - none
     - word {hQ, hI}, tap = (address >> 2) & 255
   * - 0x2000 + 0x400 * i to 0x23FC + 0x400 * i
     - FINE_TABLEi, i = 0 to FINE_ALLOCATORS - 1
     - RW in bypass
     - none
     - word {hQ, hI}, {phase, tap} = (address >> 2) & 255

CONTROL.BYPASS
   Writing 1 while BYPASS is 0 stops peak assignment, clears all allocators and products in flight, and
   stops the counters. Writing 0 returns to normal operation and drops BYPASS_ACTIVE at once. Writing 1 while BYPASS
   is already 1 changes nothing. The Specification, section Bypass, gives the effect on the sample sequence.

STATUS.BYPASS_ACTIVE
   Rises a fixed number of ``clk`` cycles after BYPASS is set, once the clear has reached all allocators
   (Specification, section Bypass). While it is 1 the tables can be accessed. It falls in the same cycle as BYPASS.

STATUS busy bits
   Bit 1 + i is 1 while coarse allocator i holds a pulse, and bit 4 + i is 1 while fine allocator i holds one. A bit
   rises and falls within eight valid samples of the step that assigns the pulse and of the step that delivers its
   last product. The exact steps are not specified, so compare these bits only away from those points. Bits
   4 + FINE_ALLOCATORS to 7 read 0. With BYPASS_ACTIVE at 1 all busy bits are 0.

COARSE_THRESHOLD and FINE_THRESHOLD
   A sample or point is a peak candidate only when its squared magnitude exceeds T * T. The reset value 0xFFFF is
   above any sample, so no peak is found until you lower it. Bits [31:16] are ignored on write.

CONFIG
   Reads ``FINE_ALLOCATORS`` (2 in the delivered block).

Pulse tables
============

Each pulse table holds 256 words of {hQ[31:16], hI[15:0]}, signed 16-bit with units 2^-15. A coarse table holds one
256-tap pulse, and tap 128 is applied at the peak sample. A fine table holds one 64-tap pulse at four fractional phases,
with phase p at word addresses 64p to 64p + 63 and tap 32 applied at the peak position. The Specification, sections
Coarse allocation and combine and Fine allocation, gives how the taps are applied.

You can read and write a table only while STATUS.BYPASS_ACTIVE is 1. Any other table access ends with ERROR and has
no effect. To load the tables, proceed as follows.

1. Write 1 to CONTROL.
2. Read STATUS until BYPASS_ACTIVE reads 1.
3. Write the tables, and read them back if you want to check them.
4. Write 0 to CONTROL.

The tables are SRAMs without reset. Their contents are unknown at power-up and are kept through both resets, so you
must load all tables before you first clear BYPASS.

Counters
========

The five counters are 16 bits wide and wrap from 0xFFFF to 0. They count only while BYPASS is 0, at most once per
valid sample each. A core reset or a write to COUNTER_CLEAR sets all of them to 0.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Counter
     - Counts
   * - COARSE_PEAKS
     - coarse peaks given to a free coarse allocator
   * - COARSE_DROPS
     - coarse peaks dropped because both coarse allocators were busy
   * - FINE_PEAKS
     - fine reports given to a free fine allocator
   * - FINE_MERGES
     - fine reports at the position of an active pulse
   * - FINE_DROPS
     - fine reports dropped because all fine allocators were busy, not counting the repeat of a dropped report

A counter read returns the value in the ``clk`` cycle in which the core performs the read. With the stream stopped the
value is exact. With samples flowing, which events a read includes depends on the crossing.

Resets and accesses
===================

The two resets are independent, and either can be asserted alone at any time.

A core reset (``rst_n`` low) returns all registers to their reset values and leaves the tables unchanged. The datapath
drops input samples and holds ``m_axis_tvalid`` at 0 while the core is in reset. The Specification, section Core
reset, gives the minimum length of ``rst_n``, the edges from which samples are dropped and the core's internal reset
begins, the first accepted sample after the reset and the recovery time of the register port. The AHB slave keeps
running, and the core performs no access while it is in reset or before it has recovered. An access meets a core
reset in one of three ways.

* If the core completed the access before its internal reset began (Specification, section Core reset), the access
  ends with the core's response and data. The reset then returns the registers to their reset values, but a table
  write stays in the table. A table write that the core performed just before its internal reset can still end with
  ERROR, and the word stays in the table.
* If the access reaches the core during the reset, or its request is still waiting in the core when the reset ends,
  it ends with ERROR and has no effect. This holds for a reset of any legal length, even one shorter than an ``hclk``
  cycle.
* An access accepted after the recovery time ends normally.

An access accepted between the rise of ``rst_n`` and the end of the recovery time ends in one of the first two ways,
and which one is free. If you need to know when the core is ready, read ID until the read ends OKAY.

A fabric reset (``ahb_hresetn`` low at a rising edge of ``hclk``) resets the AHB slave and the fabric half of the
crossing. While ``ahb_hresetn`` is low, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0, and no transfer is accepted.
The datapath, the registers, the counters and the tables are not affected. A transfer whose address phase falls on
the first ``hclk`` edge with ``ahb_hresetn`` high is accepted and performed once, with extra wait states while any
access abandoned by the reset is still finishing in the core.

Concurrent requests
===================

The table below lists the cases in which two requests can meet on one register, table or memory, with the outcome or
the statement that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - two AHB accesses
     - They never overlap. The slave holds ``ahb_hreadyout`` low until the first has ended, and the crossing starts a
       new request only after the previous acknowledge has fallen.
   * - table access and a CONTROL write that sets or clears BYPASS
     - The accesses are performed in bus order. A table access is performed only if BYPASS_ACTIVE is 1 when the core
       acts on it, and otherwise it ends with ERROR and has no effect. BYPASS_ACTIVE rises before the core can act on
       the next access, so the access after the write that sets BYPASS finds it at 1 (run 21). After BYPASS is
       cleared, any table access ends with ERROR.
   * - table SRAM, allocator and table loader
     - They do not use a table at the same time. The loader owns the tables only while BYPASS_ACTIVE is 1, and all
       allocators are idle then.
   * - counter event and COUNTER_CLEAR in the same ``clk`` cycle
     - The clear wins. The counter reads 0 afterwards, and that event is not counted.
   * - counter read while a counter counts
     - The read returns the value before the events of the cycle in which the core performs it. Which events that
       includes is free while samples flow.
   * - threshold write while a peak is in the pipeline
     - A peak keeps the threshold it was compared with, for its weight and for both of its fine reports. T and T * T
       change in the same cycle. Samples compared after the write use the new value. With the stream stopped after S,
       the steps at which samples are compared are given in the Specification, section Threshold changes.
   * - CONTROL write setting BYPASS while samples flow
     - The cut falls between two valid samples. Which one depends on the crossing and is free. Assignment and the
       counters stop at the cut, and the allocators are cleared two ``clk`` cycles later.
   * - core reset during an access
     - If the core's acknowledge had already crossed to the fabric, the access ends with the core's response and
       data. Otherwise it ends with ERROR. Either way the registers hold their reset values after the reset. A table
       write that the core performed before the reset stays in the table, even if the access ends with ERROR, because
       the acknowledge can be lost in the reset.
   * - fabric reset during an access
     - The access is abandoned, and the master sees no response because it is reset too. A write is performed whole
       or not at all, because the payload is held unchanged until the core has seen the request fall. A read has no
       effect. The next access is performed once, after the abandoned one has finished in the core.
   * - delay-line SRAM write and read ports
     - They do not address one word in the same cycle. Each port is used every second valid sample, with the read
       address at a fixed offset from the write address.

Kielder-MRA interface specification
===================================

Kielder-MRA takes parsed RoCEv2 header descriptors from the header parser, attributes each packet to the RDMA request and
memory region that it belongs to, and passes every descriptor on to the capture writer in order and exactly once, with a
128-bit attribution record in its top bits. One descriptor can be taken and one returned in every cycle of ``core_clk``,
and the pipeline between them never stalls. This document gives what is seen at the ports and in the registers, fully
enough to verify the block from.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz in operation and 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``s_axis_tdata``
     - in
     - 512
     - ``core_clk``
     - descriptor from the header parser
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``core_clk``
     - descriptor valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``core_clk``
     - the block can take a descriptor
   * - ``m_axis_tdata``
     - out
     - 512
     - ``core_clk``
     - descriptor with its record, to the capture writer
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - output valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - the writer can take a descriptor
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode: bypasses the reset synchronizer so that the tester controls reset
   * - ``scan_in``
     - in
     - 16
     - ``core_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``core_clk``
     - scan chain outputs
   * - ``tap_tck``
     - in
     - 1
     -
     - test clock, 25 MHz, asynchronous to ``core_clk``
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1 each
     - ``tap_tck``
     - IEEE 1149.1 mode select and data in
   * - ``tap_trst_n``
     - in
     - 1
     - asynchronous
     - TAP reset, active low
   * - ``tap_tdo``, ``tap_tdo_en``
     - out
     - 1 each
     - ``tap_tck`` falling edge
     - IEEE 1149.1 data out and its output enable

Both streams follow the AXI4-Stream handshake. A beat transfers on a rising edge of ``core_clk`` at which ``tvalid`` and
``tready`` are both high. There is no ``tlast`` or ``tkeep``, since every descriptor is one beat. ``m_axis_tdata`` and
``m_axis_tvalid`` hold while ``m_axis_tvalid`` is high and ``m_axis_tready`` is low. The block never drops or repeats an
accepted descriptor. ``s_axis_tready`` can fall while ``s_axis_tvalid`` is high, and the parser must then hold its beat.

In scan mode (``scan_mode`` high) the functional behaviour is not defined, except for the core reset. It bypasses the
reset synchronizer there, so that the tester controls it. While ``scan_mode`` is high and ``rst_n`` is low, the core is
in reset from the first rising edge of ``core_clk``, with ``s_axis_tready`` and ``m_axis_tvalid`` low. ``scan_mode``
and ``scan_en`` are low in operation.

Descriptor format
-----------------

The parser fills bits 383 to 0 and leaves bits 511 to 384 zero. The block ignores bits 511 to 384 of its input. Multi-byte
header fields keep their value, not their byte order (for example a PSN of 0x000102 reads 24'h000102 in bits 103 to 80).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - descriptor type: 0x01 RoCEv2 packet, 0xC0 configuration; every other value is passed through
   * - 15:8
     - BTH opcode
   * - 23:16
     - BTH solicited event, migration, pad count and transport version (not used)
   * - 39:24
     - BTH partition key (not used)
   * - 47:40
     - BTH reserved byte (not used)
   * - 71:48
     - BTH destination QP number
   * - 79:72
     - BTH acknowledge-request bit and reserved bits (not used)
   * - 103:80
     - BTH packet sequence number (PSN)
   * - 167:104
     - RETH virtual address; for packets with an AETH, bits 111:104 hold the AETH syndrome and bits 135:112 its MSN
   * - 199:168
     - RETH remote key
   * - 231:200
     - RETH DMA length in bytes
   * - 263:232
     - IPv4 source address
   * - 295:264
     - IPv4 destination address
   * - 311:296
     - UDP source port
   * - 327:312
     - UDP destination port
   * - 383:328
     - timestamp
   * - 511:384
     - zero

Record format
-------------

Every descriptor leaves with bits 383 to 0 as they came in and a record in bits 511 to 384. Bit numbers below count from
bit 384 of ``m_axis_tdata``.

.. list-table::
   :header-rows: 1

   * - Record bits
     - Field
   * - 3:0
     - slot of the attributed request in its row
   * - 9:4
     - row of the attributed request
   * - 73:10
     - attributed virtual address
   * - 105:74
     - remote key of the attributed request
   * - 106
     - hit: the packet was attributed to a request
   * - 107
     - retransmitted: the PSN lies behind the one expected in its direction
   * - 108
     - out of region: the attributed address lies outside the key's registered region, or the key has no region
   * - 109
     - untracked: the packet could not be attributed
   * - 110
     - multiple match: more than one QP entry matched, and the lowest was used
   * - 127:111
     - zero

Slot, row, address and key are zero when hit is 0. Out of region is only set with hit. Untracked is the inverse of hit for
every RoCEv2 packet descriptor while ``CONTROL.ENABLE`` is 1. A configuration descriptor leaves with its reply in the record field (see Configuration).
Any other descriptor type, and every RoCEv2 packet while ``CONTROL.ENABLE`` is 0, leaves with a record of zero.

Throughput and latency
----------------------

The block takes one descriptor in every cycle while ``s_axis_tready`` is high. Outside a reset and a BIST run,
``s_axis_tready`` is low at edge k exactly when ``m_axis_tvalid`` was high and ``m_axis_tready`` low at edge k - 2, so
a stall of n edges lowers it for n edges, the last two after the writer is ready again. A descriptor accepted at edge k
with the writer ready until it leaves does so at edge k + 11, or at k + 12 at the latest when ``m_axis_tvalid`` was high and
``m_axis_tready`` low at edge k - 1. Latency is counted between the edge that transfers it on ``s_axis`` and the edge
that transfers it on ``m_axis``. The block holds at most 13 descriptors that it has accepted and not yet delivered.

Packet attribution
------------------

Tables
~~~~~~

.. list-table::
   :header-rows: 1

   * - Table
     - Entries
     - Contents
     - Reset
   * - address table
     - 16
     - valid, IPv4 address
     - all zero
   * - QP table
     - 64
     - valid, QP number 24, address index 4, peer row 6, MTU code 3
     - all zero
   * - learned flags
     - 64 rows x 2
     - request direction learned, response direction learned
     - all clear
   * - sequence state
     - 64 rows
     - expected request PSN, expected response PSN, oldest slot, count, written count
     - undefined, not reachable until learned
   * - request window
     - 64 rows x 16 slots
     - start PSN, span code
     - undefined, not reachable until written
   * - request store
     - 64 rows x 16 slots
     - virtual address 64, DMA length 32, remote key 32
     - undefined, not reachable until written
   * - region table
     - 256
     - valid, key bits 31:8, base 64, length 39
     - all invalid

Lookup
~~~~~~

A RoCEv2 packet descriptor is tracked when ``CONTROL.ENABLE`` is 1, its opcode is one of the reliable-connection request
or response opcodes below, its IPv4 destination address equals a valid address table entry, and its destination QP number and that entry's index
equal those of a valid QP table entry. If more than one address entry matches, the lowest is used. If more than one QP entry
matches, the lowest is used. The record's multiple-match flag is set whenever two or more valid QP entries match the
packet's QP number and address index, whether or not its opcode is tracked. A packet that is not tracked leaves
untracked and changes no state.

The opcode gives the direction. Requests are the SEND, RDMA WRITE, RDMA READ request and atomic opcodes (0x00 to 0x0C, 0x13
and 0x14), SEND Last and SEND Only with Invalidate (0x16, 0x17), FLUSH (0x1C) and ATOMIC WRITE (0x1D), and use the row of
their QP entry, whose index is the row number. Responses are the RDMA READ response,
acknowledge and atomic acknowledge opcodes (0x0D to 0x12), and use the entry's peer row. The host sets the peer row of a QP
to the row of the QP that receives its requests, which is the QP that sends the responses. Requests from QP A to QP B are
therefore kept in B's row, and the responses to A find them through A's peer row.

Requests that start a memory access allocate a slot: RDMA WRITE First (0x06), RDMA WRITE Only (0x0A), RDMA WRITE Only with
immediate (0x0B) and RDMA READ request (0x0C). They carry a RETH.

Packet count and span
~~~~~~~~~~~~~~~~~~~~~

The path MTU is 2^(7 + MTU code) bytes, taken from the matched QP entry (code 1 is 256 bytes and code 5 is 4096). The host
programs both QPs of a connection with the same code. A request of DMA length L covers n = max(1, ceil(L / MTU)) packets.
The window keeps n as an 8-bit span code {exponent[4:0], mantissa[2:0]} whose value is the mantissa when the exponent is
0, and (8 + mantissa) x 2^(exponent - 1) otherwise. The code stored is the smallest whose value is at least n.

Sequence state
~~~~~~~~~~~~~~

Each row holds the expected request PSN E, the expected response PSN F, the oldest slot O, the count of live slots C, the
count W of the most recently written slots that have not expired (at most 16), and one learned flag for each direction. PSN
arithmetic is modulo 2^24. A PSN p is at the expected PSN X when p = X, ahead of it when (p - X) mod 2^24 lies from 1 to
2^23 - 1, and behind it otherwise.

A packet that finds both flags of its row clear sees an empty window (O, C and W of zero). A packet that finds its own
direction's flag clear takes its own PSN as the expected one, so it is at the expected PSN. The one exception is a
request on a row whose request flag is clear and whose response flag is set: when its PSN is behind F, it is a
go-back-N resend of requests that the row has already seen answered, so it is taken as behind E.

Requests are processed as follows.

.. list-table::
   :header-rows: 1

   * - Request PSN
     - Effect
   * - at E, allocating, C < 16
     - writes slot (O + C) mod 16 with start PSN p and the span code of n, and the store with the RETH's address,
       DMA length and key; C and W grow by one; E becomes p + n for a READ request and p + 1 otherwise; request flag set
   * - at E, allocating, C = 16
     - no slot is written; the packet leaves untracked; E advances as above; request flag set
   * - at E, not allocating
     - E becomes p + 1; request flag set
   * - ahead of E
     - no state change; attributed by the window search if possible
   * - behind E
     - retransmitted; no state change; attributed by the window search

A packet lost before the monitor therefore holds E at the gap, and nothing beyond the gap is allocated until E is learned
again. A retransmission after a go-back-N NAK resends from the gap, and is then taken as new.

Each written slot has an age, the distance that E has moved since the slot was written. Writing the slot sets its age
to (E - p) mod 2^24 with the new E, so a READ request of 2^23 + 1 to 2^24 - 1 packets expires as it is written. Every
request at PSN p that sets E from E0 to E1 adds (p - E0) mod 2^24 + (E1 - p) mod 2^24 to it, where p differs from E0
only for a request that takes its own PSN as the expected one. A request searches with the ages that its own move
of E leaves. A slot whose age exceeds 2^23 has expired, since no retransmission can reach it any more. W drops to leave it out, and it matches nothing
until it is written again. Ages grow with the order of writing, so the expired slots are always the oldest of the W.

Responses are processed as follows. A positive response is an RDMA READ response (0x0D to 0x10), or an acknowledge or
atomic acknowledge (0x11, 0x12) whose AETH syndrome bits 6:5 are 00.

.. list-table::
   :header-rows: 1

   * - Response PSN
     - Effect
   * - at or ahead of F, positive
     - F becomes p + 1; live slots are retired (see below); response flag set; the request flag is cleared when p is at
       or ahead of E
   * - at or ahead of F, negative (NAK or RNR NAK)
     - no state change
   * - behind F
     - retransmitted; no state change

Clearing the request flag on an acknowledgement at or beyond E lets the row relearn after requests that the monitor never
saw. Tracking assumes that the monitor sees a positive response of a connection at least once in every 2^23 PSNs of its
requests. Otherwise its live slots are not retired until the PSN wraps, and its new requests on a full ring are untracked
meanwhile. Retirement removes the longest run of live slots, counted from O, for which p + 1 is at or ahead of the
slot's end, by advancing O and reducing C. Retirement writes nothing else, so a retired slot keeps its contents.

Window search
~~~~~~~~~~~~~

A packet that does not allocate searches its row's window. The slots that can match are the W most recently written
ones, that is slot N - k for k from 0 to W - 1, where N = (O + C - 1) mod 16 is the newest slot. Each slot covers the PSNs
from its start up to, but not including, its end. The end of slot N - k for k > 0 is the start of the next slot, and the
newest slot ends at its start plus its span. A packet whose request packets were partly lost in the analyzer's own
capture path is therefore still attributed while E waits at the gap. When several slots cover the PSN, the one nearest
the newest is taken. Retired slots still match, so a go-back-N retransmission of a retired request is still attributed,
until its slot expires or is written again.

For retirement alone, the newest slot ends at the lower of its start plus its span and E, so that an acknowledgement
of every request seen retires the last one too.

An allocating packet is attributed to the slot that it writes, or is untracked when the ring is full.

Address and region check
~~~~~~~~~~~~~~~~~~~~~~~~

For a packet attributed to slot s with start PSN S, the packet offset is o = (p - S) mod 2^24 and the byte offset is
o x MTU. The packet is a hit when o is 0 or the byte offset is below the request's DMA length, and it is then untracked
otherwise. A hit reports the slot, its row, the stored virtual address plus the byte offset, and the stored key. The attributed
address A is the stored virtual address plus the byte offset, modulo 2^64.

The region table row of a key K is K[15:8] XOR K[7:0]. A hit is in its region when that row is valid, its stored key bits
equal K[31:8], and the attributed address A satisfies base <= A < base + length, with the sum taken on 65 bits. Otherwise
the out-of-region flag is set.

Ordering
--------

Every descriptor sees the effect of every descriptor accepted before it, including the one accepted in the cycle just
before it, on every table and register. The cases where two descriptors meet on one resource are therefore all decided
by stream order:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two packets of one row back to back
     - the second sees the sequence state, window and store written by the first
   * - QP table write, then a packet for the old or new QP in the next cycle
     - the packet is matched against the new entry, so the old QP misses and is untracked, and the new QP learns from its
       first packet
   * - address table write, then a packet to that address in the next cycle
     - the packet is matched against the new entry
   * - region registration, then a packet with that key in the next cycle
     - the packet is checked against the new region
   * - a 17th request on a full ring
     - the request and its packets leave untracked; nothing is overwritten
   * - retransmission of a retired request
     - attributed to the retired slot while that slot has not been written again, and flagged retransmitted
   * - double QP match
     - the lowest entry is used and the multiple-match flag set
   * - region registration onto a valid row
     - the row is overwritten, whatever key it held; the reply's bit 0 reports that the row was valid
   * - BIST request during traffic
     - ``s_axis_tready`` falls, descriptors already taken leave normally, and the test starts once the pipeline is empty

Configuration
-------------

A descriptor of type 0xC0 configures the block in its place in the stream. It leaves the block like any other descriptor,
with its reply in the record field. Its fields are:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - 0xC0
   * - 15:8
     - operation
   * - 31:16
     - index
   * - 63:32
     - word 0
   * - 127:64
     - word 1
   * - 191:128
     - word 2

.. list-table::
   :header-rows: 1

   * - Operation
     - Name
     - Effect
     - Reply
   * - 0x01
     - register write
     - register ``index`` takes word 0
     - zero
   * - 0x02
     - register read
     -
     - bits 31:0 hold register ``index``
   * - 0x10
     - address write
     - address entry ``index[3:0]`` takes word 1 bits 32:0
     - zero
   * - 0x11
     - address read
     -
     - bits 32:0 hold address entry ``index[3:0]``
   * - 0x20
     - QP write
     - QP entry ``index[5:0]`` takes word 1 bits 37:0; both learned flags of row ``index[5:0]`` are cleared
     - zero
   * - 0x21
     - QP read
     -
     - bits 37:0 hold QP entry ``index[5:0]``
   * - 0x30
     - region registration
     - the row of key word 0 takes base word 1, length word 2 bits 38:0 and valid word 2 bit 63
     - bit 0 holds the row's valid bit before the write
   * - 0x31
     - region read
     -
     - the row of key word 0: bits 63:0 base, 102:64 length, 126:103 stored key bits 31:8, 127 valid; all zero when the
       row is not valid
   * - others
     - none
     -
     - zero

.. list-table:: Address entry
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - IPv4 address
   * - 32
     - valid

.. list-table:: QP entry
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - QP number
   * - 27:24
     - address index
   * - 33:28
     - peer row
   * - 36:34
     - MTU code
   * - 37
     - valid

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Contents
   * - 0
     - ID
     - read only
     - 0x4B4D5241
     - block identifier
   * - 1
     - CAPABILITY
     - read only
     - 0x00104010
     - bits 7:0 slots per row (16), 15:8 QP entries (64), 23:16 address entries (16)
   * - 2
     - CONTROL
     - read and write
     - 0
     - bit 0 ENABLE: packets are attributed and change state only while it is 1; bits 31:1 read as zero

Writes to a read-only or unknown register are ignored, and reads of an unknown register return zero.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves
   * - ``rst_n`` low
     - 4 cycles of ``core_clk``
     - every descriptor in the block, address table and QP table (all zero), learned flags, region valid bits, CONTROL,
       the BIST engine and its done level
     - the TAP, the SRAM contents (unreachable until written again), the BIST collar flags
   * - ``tap_trst_n`` low
     - one ``tap_tck`` period (40 ns); ``tap_tck`` may stop meanwhile
     - the TAP controller (to Test-Logic-Reset, with IDCODE selected) and the BIST request
     - the core and the traffic, except that a running BIST stops
   * - five ``tap_tck`` cycles with ``tap_tms`` high
     - five cycles
     - as ``tap_trst_n``
     - as ``tap_trst_n``

Edges below are counted from the first rising edge of ``core_clk`` at which ``rst_n`` is low, edge 1. The core reset
acts at edge 4. ``s_axis_tready`` can be high at edges 1 to 3, and a descriptor accepted then is cleared with the rest.
It is low from edge 4 and rises within four cycles after ``rst_n`` rises. ``m_axis_tvalid`` can be high at edge 4,
offering the next descriptor in order, and is low from edge 5 until a descriptor accepted after the reset leaves. At
power-up both outputs are undefined until the reset has acted, so the parser and the writer must not transfer before
edge 5. A descriptor accepted in the first cycle after ``s_axis_tready`` rises is processed normally. The TAP
drives ``tap_tdo_en`` low while it is in reset.

Scan
----

Every functional flop except the TAP's is on one of 16 scan chains, which run from ``scan_in[n]`` to
``scan_out[n]`` and differ in length by at most one flop. With ``scan_mode`` and ``scan_en`` high, each rising edge of
``core_clk`` shifts every chain by one flop. The library's scan flop has only an inverted output, so the data invert at
every flop, and a chain of n flops delivers its input inverted when n is odd. ``scan_out`` is low while ``scan_mode``
is low.

The chains follow the clock tree: the flops driven by one leaf net of the tree follow each other on a chain. A
register's clock-tree branch is the subtree below one net of the last level of the balanced tree under the trunk
tap that clocks it, through buffers, inverters and clock gates. A DLLx1 lockup latch, transparent while
``core_clk`` is low and clocked with the flop before it, holds the data for half a cycle wherever a chain passes
from one branch to another, and also on a link between two leaves whose hold slack at FF, as the flow estimates it
when the tree is built, is under 5 ps. The flow writes the chains, in order and with their lockup latches, to the
hand-off file ``scan_chains.txt`` in the folder of its last ECO round.

Test access and memory BIST
---------------------------

The block contains an IEEE 1149.1 test access port (TAP) clocked by ``tap_tck`` and a March C- memory BIST engine
clocked by ``core_clk``. The TAP starts the engine and reads its result. The engine tests all 14 SRAM macros at
once and at speed, and each macro has a collar that compares its read data and records whether it failed and the
address of its first failing read. The TAP registers are not on the scan chains.

TAP ports
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Port
     - Dir
     - Function
   * - ``tap_tck``
     - in
     - Test clock, 25 MHz, asynchronous to ``core_clk``
   * - ``tap_tms``
     - in
     - Test mode select, sampled on the rising edge of TCK
   * - ``tap_tdi``
     - in
     - Test data in, sampled on the rising edge of TCK
   * - ``tap_trst_n``
     - in
     - Asynchronous TAP reset, active low
   * - ``tap_tdo``
     - out
     - Test data out, changes on the falling edge of TCK
   * - ``tap_tdo_en``
     - out
     - High while the controller is in Shift-IR or Shift-DR, changes on the falling edge of TCK

The controller follows the 16-state diagram of IEEE 1149.1. It enters Test-Logic-Reset when ``tap_trst_n`` is low,
and after five rising edges of TCK with TMS high from any state. Every register shifts least significant bit
first, so bit 0 is the first bit to appear on ``tap_tdo``.

Instructions
~~~~~~~~~~~~

The instruction register is 4 bits long. Capture-IR loads ``0001``. Test-Logic-Reset selects IDCODE. Opcodes
that are not listed select BYPASS.

.. list-table::
   :header-rows: 1
   :widths: 20 12 20 10 38

   * - Instruction
     - Opcode
     - Data register
     - Length
     - Use
   * - IDCODE
     - ``0001``
     - IDCODE
     - 32
     - Device identification, default after reset
   * - BIST_CONTROL
     - ``0100``
     - BIST_CONTROL
     - 1
     - Request level of the memory test
   * - BIST_STATUS
     - ``0101``
     - BIST_STATUS
     - 127
     - Done flag and result of every macro
   * - BYPASS
     - ``1111``
     - BYPASS
     - 1
     - Bypass

Data registers
~~~~~~~~~~~~~~

BYPASS captures 0.

IDCODE captures ``0x14B4D001``.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Value
     - Field
   * - 31:28
     - ``0x1``
     - Version
   * - 27:12
     - ``0x4B4D``
     - Part number
   * - 11:1
     - ``0x000``
     - Manufacturer identity
   * - 0
     - 1
     - Fixed

BIST_CONTROL holds the request level in bit 0. Capture-DR loads the present request level, and Update-DR sets
the request to the bit shifted in. Test-Logic-Reset clears it.

BIST_STATUS is capture-only. Update-DR has no effect, and the bits shifted in are discarded. Capture-DR loads the
layout below only while the request is high and the engine's done level, synchronized to TCK, is high. At any
other time it loads all zeros, so DONE reads 0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 0
     - DONE, the run has finished and the result is stable
   * - 1 + 9 *m*
     - FAIL of macro *m*, 1 when any read of that macro returned wrong data
   * - 9 + 9 *m* : 2 + 9 *m*
     - FAIL_ADDRESS of macro *m*, address of its first failing read (0 when FAIL is 0)

Macro *m* runs from 0 to 13, so bit 126 is the most significant bit of FAIL_ADDRESS of macro 13.

.. list-table::
   :header-rows: 1
   :widths: 8 34 22 12 24

   * - *m*
     - Memory
     - Macro
     - FAIL
     - FAIL_ADDRESS
   * - 0
     - Region table
     - ``fakeram_256x128``
     - 1
     - 9:2
   * - 1
     - Request store bank 0
     - ``fakeram_256x128``
     - 10
     - 18:11
   * - 2
     - Request store bank 1
     - ``fakeram_256x128``
     - 19
     - 27:20
   * - 3
     - Request store bank 2
     - ``fakeram_256x128``
     - 28
     - 36:29
   * - 4
     - Request store bank 3
     - ``fakeram_256x128``
     - 37
     - 45:38
   * - 5
     - Request window 0
     - ``fakeregfile_64x64``
     - 46
     - 54:47
   * - 6
     - Request window 1
     - ``fakeregfile_64x64``
     - 55
     - 63:56
   * - 7
     - Request window 2
     - ``fakeregfile_64x64``
     - 64
     - 72:65
   * - 8
     - Request window 3
     - ``fakeregfile_64x64``
     - 73
     - 81:74
   * - 9
     - Request window 4
     - ``fakeregfile_64x64``
     - 82
     - 90:83
   * - 10
     - Request window 5
     - ``fakeregfile_64x64``
     - 91
     - 99:92
   * - 11
     - Request window 6
     - ``fakeregfile_64x64``
     - 100
     - 108:101
   * - 12
     - Request window 7
     - ``fakeregfile_64x64``
     - 109
     - 117:110
   * - 13
     - Sequence state
     - ``fakeregfile_64x64``
     - 118
     - 126:119

Memory test
~~~~~~~~~~~

The engine runs March C- over addresses 0 to 255, with every bit of a word written with the same value and
checked against it.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Element
     - Order
     - Operations at each address
   * - 0
     - Up
     - Write 0
   * - 1
     - Up
     - Read 0, write 1
   * - 2
     - Up
     - Read 1, write 0
   * - 3
     - Down
     - Read 0, write 1
   * - 4
     - Down
     - Read 1, write 0
   * - 5
     - Up
     - Read 0

One operation is issued in each core cycle, to all 14 macros at once. The 64-word macros ignore addresses 64 to
255, so they see the same algorithm over their own addresses with idle cycles in between. A collar compares the
read data in the cycle after each read and keeps the first failing address until the next run starts.

``s_axis_tready`` is low from the request until the request drops, or until a core reset ends the run. The effect of a run on the tables is given at the end
of this section.

Handshake
~~~~~~~~~

The TAP and the engine use a four-phase level handshake. Seen from the TAP, a run is:

1. Shift 1 into BIST_CONTROL. The request rises at Update-DR.
2. Select BIST_STATUS and poll DONE. A poll may leave Shift-DR after the first bit.
3. When DONE reads 1, capture BIST_STATUS again and shift all 127 bits. The result stays valid for as long as the
   request stays high.
4. Shift 0 into BIST_CONTROL. The engine lowers done and releases the macros, and traffic resumes.

The engine acts only on a request that it has seen low since its own reset ended. A request that is already high at
the fourth rising edge of ``core_clk`` after ``rst_n`` rises starts no run, and the TAP must drop it and raise it again.
After it sees the request
rise, it drops ``s_axis_tready``, waits for the lookup pipeline to empty, takes the macros and runs. It raises done
once the last collar has been updated. Any TAP sequence that drops and raises the request again takes at least
five TCK cycles, which is more than the engine and the done synchronizer need to follow, so a new request always
starts a new run.

The run length in core cycles is fixed.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Step
     - Core cycles
   * - Request synchronization and start decision
     - 3
   * - Drain of the lookup pipeline
     - 16
   * - March C-, 10 operations at each of 256 addresses
     - 2,560
   * - Last compare
     - 1
   * - Request to done
     - 2,580

Done then reaches the TAP after two or three rising edges of TCK. At 25 MHz, the engine's part is about 61 TCK
periods.

The sequence below, from the first TCK edge to the last status bit, takes about 263 TCK periods, or 11,180 core
cycles, against the limit of 50,000.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Action
     - TCK cycles
   * - Five TMS ones and Run-Test/Idle
     - 6
   * - IDCODE read
     - 37
   * - Instruction BIST_CONTROL, shift 1
     - 16
   * - Instruction BIST_STATUS
     - 10
   * - Four polls of DONE, 8 cycles in Run-Test/Idle between them
     - 62
   * - Full status read
     - 132

Resets during a run
~~~~~~~~~~~~~~~~~~~

A TAP reset, by ``tap_trst_n`` or by five TMS ones, clears the request at once. Within four core cycles the engine
sees the request low, completes the access in progress and releases the macros. Done stays low, and traffic
resumes. A run stopped after the macros were taken leaves them partly overwritten, so the host registers its
regions again as after a complete run. The TAP comes out of reset with IDCODE selected, and a new run needs a new
request.

A core reset stops the engine, releases the macros and clears done. It leaves the collar flags, which only the start
of the next run clears. If the request is still high, a capture of BIST_STATUS at the first two TCK edges after done
falls (three if done falls at an edge) still loads DONE with the complete result of the finished run, every later
capture loads all zeros, and the engine does not start again. The TAP must drop the request and raise it
again to start a new run.

``tap_trst_n`` must be low for at least one TCK period (40 ns), and TCK may stop meanwhile. The TAP's reset flops
need less than 0.33 ns at the slow corner, so the bound leaves ample room for the input buffering. TMS must be high
while ``tap_trst_n`` rises, so that a TCK edge close to the release leaves the controller in Test-Logic-Reset.

A BIST run overwrites every SRAM, so it clears the learned flags and the region valid bits when it takes the macros,
and the host
must register its regions again after it. The QP table, the address table and CONTROL keep their contents.

Outline and bumps
-----------------

The RTL is frozen, and the outline below follows from its netlist of 63,983 cells and 14 macros filling 53% of the
core at an aspect ratio of 2:1. Later RTL changes need a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 282.42 um by 141.21 um
   * - Core
     - 278.10 um by 136.89 um, inset by 2.16 um on every side
   * - Descriptor pins (``s_axis_``)
     - west edge
   * - Record pins (``m_axis_``)
     - east edge
   * - Clock, reset, scan and TAP pins
     - south edge, within 40 um of the southwest corner
   * - VDD bumps
     - 15, at (25 + 50i, 25 + 50j) um for i = 0 to 4 and j = 0 to 2
   * - VSS bumps
     - 10, at (50 + 50i, 50 + 50j) um for i = 0 to 4 and j = 0 to 1

Bump positions are measured from the die's southwest corner, and the parent places the block on a multiple of 50 um.
Each bump has a 16 um pad that lies wholly inside the die and feeds every M9 strap of its net under the pad. Signals
use M1 to M7, and M8 and M9 carry only power.

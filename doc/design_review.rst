Design review
=============

The plan was reviewed before design work, and again after the first specification, by readers who had only the
requirements and the plan. Each row below is a fault that they showed with a failing case, the fix now in the
specification, and the bench run or flow run that covers it. Bench runs are named by their plusargs, and flow runs by
their record under runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One row for both directions of a connection: a SEND on QP B judges QP A's next WRITE packet far behind, and A's ACK
       of B's SEND retires A's WRITE. Two hosts that both own one QPN hit two entries.
     - serious
     - Requests use their own QP's row and responses the peer row. The match key adds the index of the destination
       address in a 16-entry address table. A double hit uses the lowest entry and sets the multiple-match flag.
     - bench ``test=review``: requests in both directions of one connection, two hosts with one QPN
   * - R2
     - The sequence memory has no reset and BIST leaves it zero, so a QP installed at PSN 0x9A0000 is judged far behind and
       changes no state for millions of PSNs.
     - serious
     - A learned flag per row and direction in flops, cleared by reset, by BIST and by a QP write to the row. An
       unlearned direction takes the packet's PSN.
     - bench ``test=review`` (reused row, random start PSNs) and ``test=mbist`` (after BIST); pipeline model
   * - R3
     - A 1 MiB WRITE at MTU 1024 spans 1,024 packets, beyond an 8-bit span, and a coalesced ACK retires it early.
     - serious
     - Ring-ordered slots, each ending where its successor starts; the newest ends at the lower of start plus span and
       the expected PSN. The span is a rounded-up floating code, and the exact end is checked against the DMA length.
     - bench ``test=review``: 1 MiB WRITE and READ at MTU 1024 and 4096 with a mid-message ACK
   * - R4
     - A retired WRITE is resent after an ACK lost beyond the link and finds no entry. Forwarding a suppressed packet's
       update lets a resend burst roll the expected PSN back.
     - serious
     - Retirement only moves the oldest pointer, and retired slots match until reused. Only written words are forwarded.
     - bench ``test=review``: resent retired WRITE and READ, back-to-back resend burst; pipeline model
   * - R5
     - The shipped 256x128 model ORs each write into the old word, so data read back is wrong and March C- fails.
     - serious
     - The project's own models of both macros, with plain overwrite. Read data from a cycle without a read is never used.
     - bench ``test=workload`` and ``test=mbist`` on the RTL and on both netlists
   * - R6
     - A 32-bit region length cannot hold a 16 GB region.
     - minor
     - A 39-bit length.
     - bench ``test=review``: 16 GB region
   * - R7
     - With a toggle handshake, a core reset after BIST restarts March C- during traffic, and a core reset mid-run lets
       the TAP read pass for a run that never ended.
     - serious
     - A four-phase level handshake. The core acts only on a request seen low since its reset, the TAP captures status
       only while request and done are both high, a TAP reset stops the engine and a core reset clears done.
     - bench ``test=handshake``: each reset alone at each offset of the handshake
   * - R8
     - Keys 0x00012A07 and 0x00012B07 share a row when the table is indexed by the low key byte.
     - serious
     - The row is key bits 15:8 XOR key bits 7:0, tagged with key bits 31:8.
     - bench ``test=review``: both keys registered and used
   * - R9
     - Window read, compares, pick and update in one stage need about 710 ps against about 611 ps left at SS.
     - serious
     - The P1 row drives the window read addresses, the read data are registered at the end of P2, and P3 forwards the
       P4, P5 and P6 copies.
     - placed timing at SS, with the P3 loop's worst paths (runs/)
   * - R10
     - One feed point per bump gives about 3% drop at this power density, over the 2.4% limit.
     - serious
     - Each bump feeds through a 16 um pad, given as points along every M9 strap under it. After the first routed
       layout missed by a factor of four, each macro got its own straps up to M8, M8 and M9 the widest legal straps,
       the macro row a place astride the first VSS bump column, and the 64x64 macros stacks of two between the VSS
       bump rows.
     - signoff ``ir`` on the worse workload, ``make ir-bist`` on the other (runs/)
   * - R11
     - An LVT clock network from the southwest corner has about 400 ps of insertion delay at SS with derate.
     - serious
     - An SLVT clock network, tree wires set to the trunk's layers, gates at branch roots, port registers balanced.
     - trial tree on the first placement, insertion and skew at every corner (runs/)
   * - R12
     - The descriptor buffer and egress alone hold 7,680 flops, and the first outline left too little area for the rest.
     - minor
     - Outline and chain length derived from the scan-inserted netlist.
     - first synthesis cell and flop counts (runs/)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A QP write applied in P4 lets the old QP's next packet, matched in P1 against the old entry, relearn the row after
       the flags were cleared, so the new QP's first packet is judged retransmitted.
     - serious
     - Each lookup table is written in the stage that searches it: the address table in P0 and the QP table in P1. Only
       the learned-flag clear stays in P4, where the sequence state is written.
     - bench ``test=config``: packet for the old QP in the cycle after the QP write
   * - S2
     - After a row changes hands, a resend behind the expected PSN matches a slot written for the previous QP.
     - serious
     - A count of slots written since the row was learned, saturating at 16; only those slots match.
     - bench ``test=review``: resend before the first tracked request on a reused row
   * - S3
     - The plan gave no rule for a request ahead of the expected PSN. Advancing loses a WRITE whose first packet comes
       late; holding never recovers from a loss in the analyzer's own capture path.
     - serious
     - The expected PSN holds at a gap and nothing beyond it is allocated. A positive acknowledgement at or beyond the
       expected request PSN clears the request flag, so the row relearns.
     - bench ``test=review``: gap then resend, and a capture-path loss then ACK; message model
   * - S4
     - The peer row was defined as the requester's own row, which holds the other direction's requests.
     - serious
     - The peer row is the row of the QP that receives the requests, which sends the responses.
     - bench ``test=review``: READs in both directions of one connection
   * - S5
     - A registration must read the old word to report a replaced key, but has only one access to a single-port SRAM, and
       the next descriptor's lookup needs the following one.
     - serious
     - The registration only writes. Its reply reports the row's valid bit, which is kept in flops. A host that must know
       the old key reads the row first.
     - bench ``test=config``: registration followed directly by a lookup of the same key
   * - S6
     - Region valid bits in SRAM survive a core reset, so a withdrawn region still passes the range check.
     - serious
     - The 256 valid bits are flops cleared by core reset and by BIST.
     - bench ``test=review``: region withdrawn across a core reset

Sign-off findings
-----------------

These rows come from the sign-off reports of routed runs rather than from a reader.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Run r8e misses setup at SS by 0.9 ps in mbist and func from the region-table collar's pattern flop to a
       request-store collar's fail address. Synthesis merges the identical pattern flops of the 14 collars into one,
       which fed every bit's compare along the macro row.
     - minor
     - Each collar reduces the word read by AND and by OR, and the pattern selects between the two.
     - bench ``test=mbist`` with a defect in each macro type; sign-off timing of run r9
   * - T2
     - Run r8e misses clock-pin slew at TT on 12 egress skid registers (110.8 ps against 60 ps). Their leaf buffer
       stands 28 um away on the far side of a request-store macro, and the net runs 90 um around the macro on M2 to M5.
     - serious
     - The ECO moves a leaf clock buffer whose registers see more than 50 ps of slew at SS, and which stands 8 um or
       more from their centre, to that centre, and routes its two nets again.
     - sign-off ``clocks`` of run r8e2
   * - T3
     - Run r8e misses data slew at SS on 25 pins (up to 0.357 ns against 0.32 ns), most of them INVx1 cells driving
       output ports through the first ECO round's full reroute.
     - minor
     - The ECO repairs slew with a 10% margin.
     - sign-off ``electrical`` of run r8e2
   * - T4
     - The flow inserts 9,006 hold buffers after the clock tree of run r8, 7,346 of them on scan inputs, because the
       chains are stitched in placement order before the tree exists and consecutive flops sit on different branches.
     - serious
     - The chains are ordered again after the tree, leaf by leaf, with a lockup latch on each link between clock-tree
       branches and on each link between leaves whose hold slack at FF is under the hold margin. The tree stage on
       r8's placement then inserts 1,682 hold buffers.
     - ``make scan-report`` and ``make scan-flush`` on the final netlist; runs/r9_scan.rst
   * - T5
     - The first ECO round's incremental detailed routing stops with DRT-1231 (a pin without access point) beside a new
       hold buffer on run r7.
     - minor
     - New and resized cells keep one free site on each side during the ECO's legalization. The second round on r8e
       routed incrementally without the error. A full reroute remains the fallback.
     - run r8e2
   * - T6
     - The reset, scan and TAP pins run to 42.16 um from the die's southwest corner, beyond the interface
       specification's 40 um, because the floorplan measured from the core's corner.
     - minor
     - The pins are placed within 40 um of the die's corner, and the floorplan check measures from there.
     - ``make check-floorplan``; run r9
   * - T7
     - Run r8e3 has 14 M6 spacing markers between the clock trunk's 96 nm wires and signal nets laid by the ECO's
       incremental routing. The router reads stored wires back at the layer's default width (io::Parser::updateNetRouting
       in its source), so it kept new wires
       only the rule's 64 nm from the trunk, under the LEF's 72 nm for wide wires, and reported nothing.
     - serious
     - Every ECO round removes the wires of the nets with a non-default rule, so that the router lays the trunk again
       at its real width beside the other wires, as in the route stage.
     - sign-off ``routing`` of run r9f (the first ECO round on r9), against 121 markers on r9e
   * - T8
     - Run r9f2 misses data slew at SS on one pin (0.3224 ns against 0.32 ns): an INVx1 drives an AOI21 34 um away
       over 18.9 fF of routed wire. The ECO rounds' ``repair_design`` weighs its fixes on wire-load models once the
       extraction is read (EST-0027) and changed no cell there.
     - minor
     - After setup repair, each ECO round judges slew on its extraction and gives every driver over the limit less a
       10% margin the next larger cell of its threshold voltage, or, where the flow may use no larger cell, a buffer
       beside it.
     - sign-off ``electrical`` of run r9g2
   * - T9
     - Run r9f2 misses clock-pin slew at TT on one pin (65.9 ps against 60 ps): the TAP's done synchronizer sits 70 um
       from the other registers of its ``tck`` leaf net, whose buffer the first ECO round had moved to their middle.
     - minor
     - On a leaf clock net over 50 ps of slew at SS, each register more than 40 um from the leaf buffer gets a clock
       buffer halfway to it.
     - sign-off ``clocks`` of run r9g2
   * - T10
     - The release layout (rel1, equal to r9g2) gives 391.5 ps of insertion delay at SS against the specification's
       350 ps: the descriptor data's clock gates sat two trees deep, every other branch was padded up to them, and the
       script's own H-tree of split buffers added two stages ahead of each tap.
     - serious
     - One register tap at the trunk's end, copies of each large clock gate among its registers, a trunk of two
       buffers, leaf clusters of at most 30 registers and a 30 ps padding step; each ECO round balances late and early
       clock sinks on the extraction. On run r11's third round: 308.1 ps of insertion delay and 61.5 ps of skew at
       SS; no whole sign-off run has read the new tree yet.
     - ``make clock-report`` on run r11's rounds (records r11tree and r11)
   * - T11
     - Run r11's third ECO round missed sign-off setup by 1.6 ps and hold by 1.9 ps, while its own session had left
       +3.4 ps and +5.0 ps: the round's clock steps (twelve early leaves delayed) changed clock wires that the session
       times on estimates until they are routed, and its setup repair, limited to LVT and RVT, ended short of its
       10 ps margin on 621 endpoints.
     - minor
     - A round takes the clock steps only while the clock is outside its goals (345 ps of insertion delay and 75 ps of
       skew in late arrivals at SS); the last round then repairs data paths on the clock as routed. Setup repair may
       swap data cells to SLVT, which keeps their wires, and clones no gate. A round that stops on RSZ-0074 starts
       again with that net unwired. Every signal net is routed again in each round.
     - run r12 (record r12)
   * - T12
     - Run r12's second ECO round stalled in detailed routing twice (1,570 and 2,615 violations after five
       iterations), and its first round left 112 of its own, 67 of them within 20 um of the west edge. There
       ``place_pins``, at one track apart, had packed the 514 descriptor pins into 16 um of the 51 um band, and about
       1,800 BUFx2 hold buffers of those inputs stood beside them, about five to an input.
     - major
     - Pins stand at least three tracks apart, so the descriptor pins fill the band. Hold repair at the tree and route
       stages may use the HB4xp67 delay cell, two to an input instead of five BUFx2. The ECO rounds keep the BUFx2.
     - run r13 (record r13)
   * - T13
     - Run r13 failed sign-off's clock-pin slew at TT, 84.9 ps against 60 ps, on one leaf: a BUFx8 standing between
       two groups of 15 registers 38 um apart in the pockets above the short macro stacks. Its own output read
       52.8 ps at SS; the rest came from 17.6 fF of routed wire. The ECO's slew steps, which move a misplaced leaf
       buffer or give far registers a buffer of their own, did not fit it.
     - minor
     - An ECO round cuts such a leaf (over 63 ps at SS, registers spread over more than 20 um) in two at the median,
       with a copy of its buffer beside it in the tree for the farther half. On run r14 the leaf's worst pin reads
       27.1 ps at TT, and the worst clock pin of the layout 50.5 ps.
     - run r14 (record r14)

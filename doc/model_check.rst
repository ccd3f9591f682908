Protocol model checks
=====================

The ordering and replay rules of the sequence tracker are checked with two Murphi models before the RTL is
written. The message model holds the reliable-connection exchange of one QP pair as the monitor port sees
it, with the monitor's tracking rules from the Packet attribution section of the Kielder-MRA interface
specification. The pipeline model holds stages P1 to P6 of the lookup pipeline cycle by cycle, with the
sequence, window and store memories, the learned flags and the forwarding that the stage plan gives. Both
are checked exhaustively by Rumur at the smallest size at which requests collide.

Message model
-------------

QP A sends requests to QP B and QP B sends requests to QP A. Each requester keeps its outstanding requests,
resends go-back-N from a NAK, from an implied NAK (a READ response or acknowledgement that skips a missing
READ response) and from a timeout, and resends a partly answered READ from its first missing response with
the remaining length. Each responder expects one PSN, NAKs the first packet past a gap once, answers a
duplicate with a coalesced acknowledgement or by executing the READ again, and may defer an acknowledgement
and cover several requests with it. The links keep order in each direction.

Every packet passes the monitor on its way. A fault either loses it before the monitor (nobody sees it),
in the monitor's capture path (the receiver gets it, the monitor does not) or after the monitor (the monitor
sees it, the receiver does not), or fires a timeout while packets are still in flight. The monitor looks the
packet up in a QP table with both entries and their peer rows, and applies the expected PSNs, learned flags,
gap rule, retirement, window search with the written count, slot expiry and the DMA length check. The rows start
with a previous QP's slots in the window, placed to cover the first PSNs.

The model holds no ages, since an unexpired slot's age is its distance to E, and a relearn ages the slots by
the move from the E that the row kept while its request flag was clear. At this size expiry lowers W in
reachable states but never changes what a search finds, so removing it fails no property.

.. list-table:: Message model size
   :header-rows: 1

   * - Item
     - Size
   * - PSN space
     - 16, so a PSN is ahead when it leads by 1 to 7
   * - ring slots per row
     - 2
   * - outstanding requests
     - 2 from A, 1 from B
   * - request kinds
     - WRITE Only, WRITE First and Last, and READ of 1 or 2 response packets from A, and WRITE Only and
       READ of 1 packet from B
   * - packets in flight
     - 2 on each link in each direction
   * - faults
     - 2, on A's requests and the responses to them

Both QPs start at PSN 0, so their PSNs collide. The model checks the following.

.. list-table:: Message model properties
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - once a request has written a slot, every packet of it that the monitor sees while the requester still
       holds it, resends and responses included, is a hit on that request
   * - data
     - every hit names a request of the packet's own direction, never a slot of the previous QP, and its
       address is the request's address plus the packet's offset
   * - order
     - live slots hold requests in PSN order
   * - recovery
     - after the last fault, at most five request starts (first sends and resends together) leave untracked
       before a request writes a slot again
   * - unexpected messages
     - a requester that gets an acknowledgement, NAK or READ response that it cannot place, a responder that
       gets a response, or a row with live slots and no request flag, stops the run with an error
   * - deadlock
     - every state has a move to another state

The recovery bound is an invariant on a counter that saturates one above the bound. A row that stopped
tracking for good would drive the counter past any bound, so a pass at five shows that tracking always
resumes. Five is the smallest bound that passes at this size.

Pipeline model
--------------

One rule of the model is one edge of ``core_clk``. A descriptor enters P1 with its row. At the end of P1 its
row addresses the sequence and window memories, and the read data are registered at the end of P2. In P3
the descriptor takes the learned flags from the flops under the P4 copy, and every word from the newest P4,
P5 or P6 copy of its row that wrote that word, else from the registered read data. P4 writes the sequence
word, the window entry and the store entry, and the learned flags (the clear of a QP write included), at
its edge. The store is read in P4 for the pick and its data are checked in P5. There is no other bypass and
no stall.

A read at the edge that also writes the same word returns an unknown value, and so do the words of a row
after its clear, so a packet that uses either fails. A sequential reference applies every descriptor alone
in stream order, and each packet's P3 view must equal it on the learned flags and on every word that the
row can still reach.

The values in the words do not decide which copy is forwarded, so the model leaves them out. Every write
gives its word a new name, and the reference holds the names that the newest writes gave. A packet in P3
may leave the tables alone (a retransmission, a packet ahead of E, a NAK), update the sequence word and set
a flag (a request at E, a positive response), clear the request flag with a response beyond E, or allocate
any slot. These choices include every pattern of writes that the tracking rules can make.

.. list-table:: Pipeline model size
   :header-rows: 1

   * - Item
     - Size
   * - rows
     - 2, of which row 1 carries one descriptor at a time and its own view is not checked
   * - window slots per row
     - 2
   * - descriptors
     - packet (five effects), QP write of the row, idle
   * - word names
     - 11 for row 0, and one that row 0 never uses for every word of row 1

Running the checks
------------------

``make model`` translates each model with ``rumur --threads 4 --pack-state off``, compiles the verifier with
``cc -O2 -mcx16``, runs it under a 300 s limit and prints one PASS or FAIL line for each model and a count.
A missing ``rumur`` (Debian package rumur) is a failure. ``make model-fault`` runs seven edited copies that
must each fail. The build folder is ``MODEL_BUILD`` (``build/model`` by default), and the verifiers' traces
are kept there. The targets are in ``model/model.mk`` and are not run in CI.

.. list-table:: Results (15 cores, 4 threads)
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - message model
     - 10,438,494
     - 121 s
     - no error
   * - pipeline model
     - 1,409,282
     - 45 s
     - no error
   * - message model with losses on B's side as well (run once, before the model had slot expiry)
     - 19,003,190
     - 296 s
     - no error
   * - message model with losses on B's side and B's READs of two packets (before slot expiry)
     - over 32,000,000
     - over 600 s
     - stopped, no error up to then

.. list-table:: Fault runs
   :header-rows: 1

   * - Run
     - Edit
     - Failure
   * - ``relearn_behind``
     - a request relearns at any PSN while the request flag is clear
     - a tracked READ's response leaves untracked
   * - ``newest_clipped``
     - the search ends the newest slot at E
     - the acknowledgement of a tracked WRITE leaves untracked
   * - ``no_length_check``
     - every slot that the search picks is a hit
     - a NAK is attributed to an older request
   * - ``peer_row_own``
     - A's peer row is A's own row
     - the acknowledgement of B's request leaves untracked
   * - ``no_p6_copy``
     - the P6 copy of the sequence word is not forwarded
     - the sequence word is read unknown
   * - ``no_p4_flags``
     - the P4 copy of the learned flags is not forwarded
     - the request flag differs after a QP write
   * - ``no_row_match``
     - the P5 window copy is forwarded without comparing rows
     - a window entry of the other row is used

The whole of ``make model-fault`` takes about two minutes.

What the models leave out
-------------------------

The message model leaves out SEND and atomic requests, RNR NAKs (handled as NAKs), READs longer than two
packets and span codes that round up (spans are exact at this size, while the DMA length check is modelled
exactly), and the record's retransmitted and out-of-region flags, which it does not check. Its QP and address
tables are fixed, so QP writes, ENABLE and multiple matches are not exercised. B has one request of one
packet at a time, and in ``make model`` B's traffic is never lost, to keep the run well under five minutes.
Losses on B's side were checked once at that size (296 s). No run with both QPs at full size finished, so
B's longer requests rely on the symmetry of the rules. A timeout fires only when the
connection is quiet, unless it is spent as a fault. States in which an expected PSN or a live slot falls half
the PSN space or more behind the requester are not explored (see the third finding).

The pipeline model leaves out the values in the words, as described above, and with them the tracking rules
themselves, which the message model checks. Tables written and read in one stage are left out: the address
table (P0), the QP table (P1) and the region table (P6). Row 1 is checked only through its effect on row 0.
P7 to P10, the descriptor buffer, reset and BIST are not modelled.

Findings
--------

Each counterexample is given for replay, at the block's full size, in
``tests/cases/murphi_counterexamples.txt`` under the case named here.

The newest slot ended at E lost packets of a request that the monitor had seen start (``newest_clipped``).
A's WRITE First is allocated and its WRITE Last is lost in the capture path, so E stays one past the First.
B's acknowledgement of the Last then falls outside the newest slot and leaves untracked. The same happens to
every packet of the newest request beyond a packet lost before the monitor. The DMA length check already
bounds a slot whose span was rounded up, so the model searches the newest slot up to its start plus its span
and keeps the E bound for retirement only.

Relearning on any request after the request flag was cleared took go-back-N resends as new
(``relearn_behind``). An acknowledgement beyond E clears the flag while the requester is still resending.
Each resent request then writes a second slot, it is not flagged retransmitted, and once the ring wraps a
duplicate overwrites the retired slot of a READ whose resent request is still being answered, so the READ's
responses leave untracked. Every request behind F has already been acknowledged, so the model takes such a
request as a retransmission and relearns only at or ahead of F. No PSN at or ahead of F can have been
allocated before, so a request is never allocated twice.

When the monitor misses every response of a connection for half the PSN space, its full ring is never
retired (``ring_full_half_space``). Retirement compares slot ends with p + 1 in modular arithmetic, and a slot
that ends more than 2^23 PSNs behind reads as ahead. The model found this with two lost acknowledgements,
because its PSN space is 16. At the block's size it needs 2^23 PSNs of requests without a seen response, so
the model assumes that this does not happen, and the specification is to state the limit.

The DMA length check carries more than the rounding of the span (``length_bounds_older_slot``). After a
relearn, an older slot ends at the newer slot's start and so covers the PSNs of a request that was never
allocated. A NAK for such a PSN would be attributed to the older request without the check.

The peer row as the specification defines it (the row of the QP that receives the requests) keeps the two
directions apart (``peer_row_direction``). With A's peer row set to A's own row, the acknowledgement of B's
request leaves untracked, and with a request of A at the same PSN it hits A's request.

The forwarding set of the stage plan (the P4, P5 and P6 copies of written words, and the learned flags from
the flops and the P4 copy) gives every packet the sequential view. Each of the three bypasses is needed, and
``forward_p6``, ``forward_p4_flags`` and ``forward_row_match`` are the shortest sequences that show it. No
unexpected message and no deadlock was found in either model.

Decisions for the specification
-------------------------------

The following rules were needed to write the models. Each is one sentence or two, ready for the Packet
attribution and Ordering sections.

#. Once a request has written a slot, every packet of it that the monitor sees while its requester still
   holds it, resends and responses included, is attributed to that request.
#. While a row's request flag is clear and its response flag is set, a request packet behind the expected
   response PSN F is a retransmission: it changes no state, is flagged retransmitted and is attributed by
   the window search. A request packet at or ahead of F is taken as at the expected request PSN.
#. The window search takes the newest slot from its start up to its start plus its span. The lower of that
   end and E is used only for retirement.
#. The DMA length check applies to every slot that the window search picks, because an older slot, which
   ends at its successor's start, can cover PSNs of a request that was never allocated.
#. A row never has live slots while its request flag is clear, so E is used only while that flag is set.
#. The monitor must see a positive response of a connection at least once in every 2^23 PSNs of its
   requests. Otherwise its live slots are not retired until the PSN wraps, and its new requests leave
   untracked meanwhile.
#. A NAK changes no state. The go-back-N resend that follows is attributed by the window search while it is
   behind E, and is taken as new from E on.
#. After the last loss, tracking resumes without outside help: the first request that starts at E with a
   free slot is allocated, and every positive response at or ahead of F retires what it covers.
#. Data that a 64x64 macro reads at the edge that writes the same word are never used. The P6 copy replaces
   them.
#. Window entries are written under the write mask one at a time, and each entry is forwarded from the
   newest copy that wrote that entry.
#. The clear of a QP write reaches the next descriptor through the P4 copy of the learned flags. The words of
   a cleared row are not cleared, because no packet uses them before it writes them again.
#. The request store is read and written in P4 in stream order, so it needs no bypass.

r19: the layout of the window-search and lockup-latch mends, with one open net
===========================================================================

Run r19 lays out the RTL of commit 340bd55 with the flow of commit 7f61a93 and signs it off. It is ``make eco
THREADS=14`` in a clean clone with an empty build folder at 7f61a93, then ``make views RUN=r19``, the views committed
(commit 28eccbb), and ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` in the same clone at that commit. The later
commits change documents and views/ only, so make kept every stage.

Sign-off reads **SIGNOFF FAIL** (``r19/signoff.txt``): 26 checks passed, and routing, lvs and parasitics failed on
one open net, ``net13867``, which has no wire at all in the second ECO round's database. Every own check passed
beside it. The record that this run wrote to runs/signoff.csv was not committed, so the record stays r18's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan, power grid, scan insertion
     - 58, 3, 63, 10
   * - global placement, detailed placement and repair
     - 154, 120
   * - tree, tree repair and chain reorder
     - 89, 362
   * - route, finish
     - 2,169, 82
   * - first ECO round, finish
     - 1,238, 73
   * - second ECO round (with one restart), finish
     - 1,398, 94
   * - sign-off and the own checks beside it
     - about 3,000

The mends
---------

- A request that relearned E a whole PSN turn past a retired slot was attributed to that slot (READ of 16 packets at
  S, its responses, acknowledgements at S + 16 + 2^22, S + 2^23 + 2^22 and S - 64, then SEND Only at S + 5 left with
  hit, slot 0 and address va + 0x500). The search used the ages of the row before the packet. A request at E now
  searches with the ages that its own move of E leaves: P4 drops the attribution when the picked slot is one that
  the move expires (commit 340bd55). Bench case ``case_relearn_expiry`` (``test=review``) fails on the RTL and model
  of 41c6dab with hit=1, slot 0, and passes here. Masking the candidates in P3 instead read -215 ps at placement on
  a trial of this run's stages; the P4 form read -11.1 ps, against -12.6 ps for r18.
- Lockup latches sat on the one link between the two trunk taps' trees and on links short of the hold margin, so
  links between leaves that part high in a tap's tree stayed flop to flop. A clock-tree branch is now the subtree
  below one net of the last level of a tap's balanced tree, 16 for each tap, and every ECO round latches each link
  between branches on its own tree (commit 7f61a93). The scan report with the new rule fails on a trial netlist
  latched by r18's rule: 23 of its 31 links between branches had no latch (``r19/old_rule_scan_report.txt``). On
  r19 the reorder latched all 31, and neither ECO round had a link to add (``r19/scan_checks.txt``), where
  ``make scan-report-fault`` also fails on each spoiled input, among them a latch between two branches of the
  register tap made a buffer.

The open net
------------

The second ECO round's timing repair stopped with RSZ-0074 on ``net13867``, whose stored wiring reached 2 of its 8
pins, and the round started again with the net's wires and guides removed, as on r11 and r12. The incremental global
route of the new session gave the net no guide, and the detailed router, which reported no violation, left it
without a wire. The round wrote the database anyway. In a trial session on the final database, a driver pin
disconnected and connected again between ``global_route -start_incremental`` and ``-end_incremental`` still gave the
net no guide, so the mend of the restart is not found yet. The commit of this record adds
``flow/scripts/unrouted_nets.tcl`` to each ECO round after detailed routing: it fails the round on a signal net with
a driver and a load but no wire. Run by itself it passes on r19's first-round database and fails on the second's,
naming ``net13867``. No layout was made with it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - r19
   * - synthesized cells, area
     - 66,594, 18,351.9 um2
     - 66,685, 18,350.8 um2
   * - setup after placement, after the tree repair (flow SDC)
     - -12.58 ps, -0.14 ps
     - -11.09 ps, -0.63 ps
   * - route stage's detailed routing, violations after each iteration
     - 21,907, 2,394, 1,679, 41, 7, 7, 0
     - 21,971, 2,748, 1,913, 43, 0
   * - sign-off setup at SS, hold at FF (registers)
     - +7.7 ps, +5.2 ps
     - +2.8 ps, +4.3 ps, with ``net13867`` unrouted
   * - insertion and skew at SS, TT, FF (clock report)
     - 310.6 and 60.5, 248.0 and 48.8, 217.2 and 44.8 ps
     - 312.1 and 58.8, 253.9 and 51.5, 226.0 and 50.4 ps
   * - power of sustained traffic, of BIST
     - 148.6 mW, 133.9 mW
     - 148.6 mW, 133.9 mW
   * - scan chains, lockup latches, links between branches
     - 955 or 956 flops, 27, 1 link between taps
     - 956 or 957 flops, 58, 31 links between branches, all latched
   * - cells in the final netlist, SLVT share
     - 78,496, 3.1%
     - 78,442, 2.7%
   * - sign-off verdict
     - SIGNOFF PASS (29 checks)
     - SIGNOFF FAIL: routing, lvs, parasitics on ``net13867``

Not checked
-----------

The IR drop of sustained traffic reads 1.53% VDD and 1.70% VSS at 148.6 mW; ``ir-bist``'s drop figures were not
read out of its passing ir check. The integration notes keep r18's figures. ``r19/layout.png`` is the final layout
(``scripts/layout_picture.py`` on its DEF), ``r19/worst_paths.txt`` the worst path of each class, and
``r19/clock_and_own_checks.txt`` the own checks' verdicts. The restart's mend is not found, and no ECO on r19's routed database routes the open net yet.

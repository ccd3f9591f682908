r18: the layout of the mended RTL, from an empty build folder
=============================================================

Run r18 lays out the RTL of commit 22c7dde, which mends five faults of r14's design, and signs it off. It is ``make
eco THREADS=14`` in a clean clone beside the lock's folder with an empty build folder, then ``make views RUN=r18``,
the views committed (commit d5cc658), and ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` in the same clone at
that commit. The stages up to the second ECO round's finish ran at 22c7dde; the later commits change the bench, the
floorplan check, the documents and views/, none of them an input of a flow stage, so make kept every stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan, power grid, scan insertion
     - 71, 4, 71, 10
   * - global placement, detailed placement and repair
     - 154, 112
   * - tree, tree repair and chain reorder
     - 85, 221
   * - route, finish
     - 1,596, 84
   * - first ECO round, finish
     - 1,307, 78
   * - second ECO round, finish
     - 1,136, 77
   * - views
     - about 420
   * - sign-off and the own checks beside it
     - about 2,600 for sign-off's run, whose last checks were ir, routing and sdc; the own checks beside it ended about 400 s later

The faults
----------

Each fault has a case in the bench that fails on the RTL before the mend. Commit 209a13e names them:

- A window slot matched again once the PSN had gone round 2^24 (``case_psn_turn``, ``case_psn_turn_eight``): a SEND
  at the PSN of a READ two 2 GiB READs back left with that READ's address and key. Slots now expire once E has moved
  more than 2^23 past them. Commit 22c7dde judges each slot with the compare of its start against the packet's PSN,
  which the search already has, and one compare against E + 2^23, and counts a relearn's jump from the stored E to
  the request's own PSN (``case_relearn_turn``, which fails with 209a13e's window logic).
- SEND Last and Only with Invalidate, FLUSH and ATOMIC WRITE passed untracked and left E behind, so the requests after
  them were never attributed (``case_single_request``, ``case_untracked_opcodes``). They are now non-allocating
  requests.
- After a writer stall of two or three edges, descriptors accepted with the writer ready took 13 or 14 cycles. The
  ingress hold now takes a registered flag of every stalled edge, so ``s_axis_tready`` is low exactly two edges after
  an edge with ``m_axis_tvalid`` high and ``m_axis_tready`` low. The bench checks that rule at every edge outside a core
  reset and a BIST run, and fails on the RTL of commit 5f9ede0 (``test=backpressure``: "s_axis_tready 1 two edges after
  m_axis_tvalid 1 and m_axis_tready 0").
- BIST_STATUS read just after a core reset showed DONE with cleared results (``test=bist_reset``). The collar flags
  are now cleared only when a run starts.
- Lockup latches were placed by a hold-slack estimate at the tree stage. The chain reorder now latches every link
  between the trees of the two trunk taps, as well as links short of the hold margin, ECO rounds leave the tap and
  trunk buffers alone, and the scan report fails on a crossing without a latch in the final netlist.

Utilization
-----------

The mends add 250 um2 of synthesized logic (18,101.6 to 18,351.9 um2; 64,120 to 66,608 cells), most of it the 16
slot compares of the expiry. The outline was fixed at RTL freeze, so the floorplan check reads 54.17% against 53%
+-1%. The item stands open in signoff/pending. An age subtract and compare in series read -122.8 ps at placement on
``c4_expired``. The two compares a slot of commit 209a13e read 54.43% in CI, and -9.85 ps at placement in run r17,
which the end of a session stopped in the tree repair. The single compare of 22c7dde read -12.58 ps at placement
and -0.14 ps after the tree repair in r18.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (r15 repeats it)
     - r18
   * - synthesized cells, area
     - 64,120, 18,101.6 um2
     - 66,594, 18,351.9 um2
   * - utilization at the floorplan (floorplan check)
     - within 53% +-1%
     - 54.17% (open)
   * - setup and TNS after the tree repair (flow SDC)
     - -4.83 ps (r13's stages)
     - -0.14 ps, -0.34 ps
   * - setup and TNS after repair at global route; overflow
     - -10.67 ps, -72.0 ps; 0 (r13's stages)
     - -4.26 ps, -6.81 ps; 0
   * - route stage's detailed routing, violations after each iteration
     - 21,755, 2,886, 2,001, 67, 2, 1, 1, 0 (r13)
     - 21,907, 2,394, 1,679, 41, 7, 7, 0
   * - first round: cells changed, threshold swaps, hold buffers, ports buffered, leaves cut
     - 290 resized, 226 hold buffers
     - 471, 513, 341, 107, 4
   * - second round: entry setup and hold (flow SDC), cells changed, leaves cut
     - -6.3, +3.75 ps, 12
     - -0.27, +2.44 ps, 20, 1
   * - route, first round and second round, elapsed
     - 3,952 s, 3,145 s, 2,601 s at 12 threads (r15)
     - 1,596 s, 1,307 s, 1,136 s at 14 threads
   * - sign-off setup at SS, hold at FF
     - +10.8 ps, +5.2 ps
     - +7.7 ps (register paths; +12.4 ps from a window macro), +4.8 ps
   * - insertion and skew at SS (clock report)
     - 303.7 ps, 57.7 ps
     - 310.6 ps, 60.5 ps
   * - clock-pin slew at TT, data slew at SS
     - 50.5 ps, 0.295 ns
     - 50.4 ps, 0.288 ns
   * - IR drop, sustained traffic and BIST
     - 1.53% VDD, 1.78% VSS at 147.4 mW; 1.48%, 1.68% at 133.1 mW
     - 1.53% VDD, 1.77% VSS at 148.6 mW; 1.48%, 1.66% at 133.9 mW
   * - scan chains, lockup latches
     - 953 or 954 flops, 13
     - 955 or 956 flops, 27 (1 on the one crossing between trunk taps)
   * - cells in the final netlist, cell area, routed wire
     - 75,388, 11,698 um2, 709,540 um
     - 78,496, 12,024 um2, 721,052 um
   * - mutants killed, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

Sign-off reads **SIGNOFF PASS** (``r18/signoff.txt``): 29 checks passed, and frozen, antenna, levels, faults and
record had nothing to judge, the record because this run wrote runs/signoff.csv. The rebuilt check passed on the
views of commit d5cc658, which are this layout's. Every own check passed beside it (``r18/clock_and_own_checks.txt``):
the clock report, the SLVT share, the scan report (the one crossing between trunk taps behind a latch),
the scan flush, xcheck on the RTL and the final netlist, ``ir-bist`` and the register map. The worst paths of each
class are in ``r18/worst_paths.txt``, the stage lines of placement, route and both rounds in ``r18/route_and_eco.txt``,
and the models' agreement with the netlist in ``r18/views_check.txt``. ``r18/layout.png`` is the final layout
(``scripts/layout_picture.py`` on its DEF).

The worst setup path at SS runs from a descriptor register into the QP match tree (+7.7 ps), the worst macro path
from a window macro's read data into ``newest_span`` (+12.4 ps), and the P1 row select into the window macros' read
addresses reads +14.6 ps. The slot expiry is not among the worst paths of any class.

The added logic shows in the cell area (+326 um2 routed) and the cell count (+3,108), while the route stage, with
violations falling faster than on r13, took 27 minutes against 66 at 12 threads. Why the route stage converged faster
was not looked into beyond the thread count.

Release bars
------------

A second whole ``make signoff THREADS=14 SIGNOFF_FLAGS=--release`` in the same clone at commit 16ebc69, with every
stage and the views kept, read **SIGNOFF PASS** with the release bars (``r18/signoff_release.txt``): 30 checks
passed, record 18 of 18 against runs/signoff.csv, and frozen, antenna, levels and faults not applicable. Every own
check passed again. Sign-off does not judge the project's own row in signoff/pending, so the floorplan utilization
stays open beside that verdict. Sign-off's run took about 2,400 s.

Not checked
-----------

The floorplan check was run on r18's placement by hand and in CI, not beside sign-off. The relearn case covers a jump
of E that wraps past 2^24 at one distance only, and the message model at its size cannot see expiry at all. Why the
tck mean arrival (79.1 ps at SS) and the clock power (6.8 mW) are about half of r9g2's was not looked into.

r20: the layout of the window-search and lockup-latch mends, signed off
=====================================================================

Run r20 lays out the RTL of commit 340bd55 and signs it off. It started from r19's build folder, whose stages up to
the first ECO round ``make eco THREADS=14`` had made from an empty build folder at commit 7f61a93. ``make eco
THREADS=14`` at commit f120a1e kept those stages, made the first ECO round again, byte for byte the same database
(so make kept its finish), and made the second round anew. Sign-off on that round failed setup (below). The closing
swap of commit 6f52ccb followed, then ``make views-commit RUN=r20`` (the models came out as committed at e81c4c1)
and ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` at 6f52ccb, whose record this run's commit carries.

r20 is the layout that carries every RTL and flow mend since r14's: slot expiry, SEND with Invalidate, FLUSH and
ATOMIC WRITE as requests, the two-edge input-ready rule and BIST results kept until the next run (their failing cases
and before-and-after figures are in runs/r18.rst), the search with the ages that a request's own move of E leaves and
a lockup latch on every link between clock-tree branches (runs/r19.rst), and the two flow mends below.

Sign-off reads **SIGNOFF PASS** (``r20/signoff.txt``): 29 checks passed, and frozen, antenna, levels, faults and
record do not apply. Every own check passed beside it (``r20/clock_and_own_checks.txt``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis to the route stage's finish
     - r19's (runs/r19.rst)
   * - first ECO round, made again
     - 1,515
   * - second ECO round (with one restart), finish
     - 1,609, 88
   * - closing swap, finish
     - 278, 96
   * - sign-off and the own checks beside it
     - about 2,450

The open net
------------

On r19 the second round's timing repair stopped with RSZ-0074 on ``net13867`` and started again with the net's wires
and guides removed; the new session's incremental global route routes only the nets that the session changed, so the
net kept no guide and detailed routing left it open. Commit f120a1e gives every signal or clock net that is left
without wire and guide after the incremental route a global route of its own (``grt::add_net_to_route``, then
``global_route``), which leaves the other nets' guides as they are: on r19's first-round database the guides stayed at
665,338 and ``net13867`` got 7. On r20 the second round stopped on the same net, started again, and printed ``1 nets
without a guide routed globally: net13867`` (``r20/eco2_round.txt``); sign-off's routing check finds 0 of 79,320
signal nets open, and lvs and parasitics pass.

The closing swap
----------------

With the net routed, sign-off on the second round read -9.0 ps of setup at SS on two endpoints, from
``p3_next_psn[2]`` to ``u_seq_tracker.c4_live[6]`` (``r20/signoff_eco2.txt``). r19's sign-off, with the net open, had
read +2.8 ps: the round routes every signal net again, and the new wiring moved this path by about 12 ps from the
extraction that the round had repaired on. A third round would route every net again. The swap stage of commit
6f52ccb (``flow/scripts/swap.tcl``) instead lets ``repair_timing -sequence vt_swap`` choose threshold-voltage swaps
on the last round's extraction, with a setup margin of 5 ps, and makes them again by odb in a fresh session. In the
first session the router's callbacks crashed the repair (signal 11 in ``GlobalRouter::addDirtyNet``) until an
incremental global route was opened, and that route's end then took the wires of the 76 nets on the 30 swapped
cells. In the fresh session no callback is open: all 79,192 wired nets keep their wires, and the ECO rounds'
unrouted-net check passes. ASAP7's flavours of a cell share their layout, so the GDS changes only in implant layers.
Repair found 3 endpoints within the margin and swapped 30 cells, all to SLVT; the flow's timing read -9.01 ps before
and +6.11 ps after, with hold at +4.88 ps both times (``r20/swap.txt``).

The stage refuses any change other than a swap of flavour. With ``ECO_SWAP_MOVES=sizeup`` on the same layout its
first session stopped with FLW-0052, naming five resized cells, and a swap list that names another cell function
(``_105748_ BUFx2_ASAP7_75t_R``) stopped the second session with FLW-0053 (both in ``r20/swap.txt``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r19
     - r20
   * - sign-off setup at SS (registers, macro pins, ports)
     - +2.8, +10.0, +15.3 ps, with ``net13867`` unrouted
     - +6.1, +7.8, +14.4 ps
   * - sign-off hold at FF (registers, macro pins, ports)
     - +4.3, +5.6, +6.1 ps
     - +4.9, +5.4, +6.4 ps
   * - insertion and skew at SS, TT, FF (clock report)
     - 312.1 and 58.8, 253.9 and 51.5, 226.0 and 50.4 ps
     - 311.0 and 57.5, 253.1 and 50.6, 225.4 and 49.6 ps
   * - clock-pin slew at TT, data slew at SS
     - 54.1 ps, 0.290 ns
     - 54.0 ps, 0.288 ns
   * - power of sustained traffic, of BIST
     - 148.6 mW, 133.9 mW
     - 148.6 mW, 133.9 mW
   * - IR drop of sustained traffic, VDD and VSS
     - 1.53%, 1.70%
     - 1.53%, 1.70%
   * - scan chains, lockup latches, links between branches
     - 956 or 957 flops, 58, 31, all latched
     - 956 or 957 flops, 58, 31, all latched
   * - cells in the final netlist, SLVT share
     - 78,442, 2.7%
     - 78,442, 2.8%
   * - open nets in sign-off's routing check, wire length
     - 1 (``net13867``), not read
     - 0 of 79,320, 729,767 um
   * - sign-off verdict
     - SIGNOFF FAIL: routing, lvs, parasitics on ``net13867``
     - SIGNOFF PASS (29 checks)

``r20/layout.png`` is the final layout (``scripts/layout_picture.py`` on the swap stage's DEF),
``r20/worst_paths.txt`` the worst path of each class, and ``r20/scan_checks.txt`` the scan report's table of chains,
branches and latches. ``make scan-report-fault`` on r20's netlist catches each of its spoiled inputs, among them a latch between two branches made a buffer (``r20/scan_checks.txt``).

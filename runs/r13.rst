r13: descriptor pins spread and delay cells for hold, from a clean checkout
========================================================================

Run r13 is a clean clone of the project beside the lock's folder, with an empty build folder, taken from synthesis to
sign-off by one ``make signoff`` at 12 threads. It began at commit 512df41 and was stopped once, in its first ECO
round's detailed routing, when that round's hold repair had left a miss that the next commit removes; ``make signoff``
then went on at commit e1d81b6 from the routed database, since no earlier stage's inputs had changed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - Time (s)
   * - synthesis, floorplan, grid, scan, placement, tree, repair and chain reorder, route, finish
     - 512df41
     - 122, 5, 121, 18, 276 + 180, 134 + 413, 3,749, 156
   * - first ECO round, first attempt (stopped in detailed routing)
     - 512df41
     - about 500
   * - first ECO round, second ECO round, views, sign-off and the own checks
     - e1d81b6
     - 2,966 and finish 112; 2,631 and finish 148; views about 8 minutes; sign-off 3,622 s

Cause
-----

Run r12's second ECO round stalled in detailed routing twice, and its first round left 112 router violations, 67 of
them within 20 um of the west edge (``r12.rst``). On r12's first-round layout the 514 descriptor pins lay on every M4
and M6 track between 37.2 and 52.9 um, 16 um of the 51 um band that the floorplan gives them, because ``place_pins``
ran at one track apart before any cell was placed. The input registers behind them are clocked about 60 ps after the
clock's mean arrival at FF, from which the input delays count, so each input needs about 65 ps of hold delay: five
BUFx2 in series. The area of 25 um by 30 um beside the pins held 1,816 BUFx2 and 224 of the input registers, and the layout
2,159 hold buffers in all.

Fix
---

- Pins stand at least three tracks apart (``PIN_SPACING_TRACKS``). The descriptor pins now span 5.8 to 52.8 um on
  M4 (328) and M6 (186), and the record pins 40.7 to 88.4 um on the east edge.
- Hold repair at the tree and route stages may use HB4xp67 (``HOLD_CELLS``), the kit's delay cell: 35 ps at FF
  against a BUFx2's 13 ps, for 0.102 um2 against 0.073 um2. OpenROAD picks the allowed buffer with the most hold delay
  for its area. A trial on r12's tree (the tree stage's repair session by hand, 4 threads) inserted 560 HB4xp67
  where the flow had inserted 1,581 BUFx2, with the same setup slack (+0.01 ps) and +3.6 ps of hold slack against
  +5.0 ps.
- The ECO rounds keep the BUFx2 (commit e1d81b6). In the first attempt at the first round, the round's port buffer on
  ``scan_in[5]`` drove 37.9 fF of wire to the first flop of chain 5, past the delay cell's 23 fF limit. Hold repair, which inserts one
  buffer type, stopped at -31.4 ps on ``descriptor_buffer.entry[2].data[39]_reg/SI`` with RSZ-0064
  (``r13/eco_round1_attempt1.txt``); the limit is the likely reason, which the log does not state. The attempt was stopped in detailed routing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - descriptor pins on the west edge
     - 37.2 to 52.9 um
     - 5.8 to 52.8 um
   * - hold endpoints and hold buffers at the tree stage
     - 469, 1,581
     - 394, 194
   * - lockup latches after the chain reorder
     - 28
     - 13
   * - setup and hold after repair at the tree stage (flow SDC)
     - +0.01, +5.0 ps
     - -4.83, +4.37 ps
   * - setup, TNS and hold after repair at global route
     - -2.62 ps, -4.0 ps, +3.84 ps
     - -10.67 ps, -72.0 ps, +5.12 ps
   * - detailed routing of the route stage, violations after each iteration
     - 23,477, 3,745, 2,828, 233, 98, 22, ... 0
     - 21,755, 2,886, 2,001, 67, 2, 1, 1, 0
   * - route stage time
     - 4,473 s
     - 3,749 s
   * - first round's hold buffers (BUFx2)
     - 89
     - 210
   * - first round's routing
     - 64 iterations, 112 violations left
     - every signal net again: 23,299, 2,202, 1,217, 29, 2, 2, 0
   * - hold cells on the first round's layout
     - 2,159 BUFx2
     - 221 BUFx2 and 572 HB4xp67
   * - cells on the first round's layout (fill and taps left out)
     - 76,260
     - 75,359
   * - second round
     - stalled in detailed routing (three attempts)
     - 9 cells changed, every signal net routed again: 23,275, 2,270, 1,328, 57, 9, 7, 4, 4, 0

First ECO round (commit e1d81b6). On the routed layout the round read setup -35.3 ps and hold -17.2 ps on the flow
SDC at both corners, and 325.9 ps of late insertion delay with 78.8 ps of skew at SS, over the 75 ps goal, so it took
the clock steps: two reach buffers, two early leaves delayed, and 46 ports buffered. Setup repair resized 260 cells
(243 threshold-voltage swaps, 17 upsized) to +10.0 ps, and hold repair inserted 210 BUFx2 to +5.0 ps
(``r13/eco_round1.txt``).

Second ECO round. It read +1.6 ps of setup and +4.5 ps of hold on the first round's routed layout, and 329.4 ps and
65.6 ps of clock, within the goals, so it left the clock steps out and repaired data paths alone: 9 cells changed, 3
swapped to SLVT, 5 hold buffers. Routing every signal net again took nine iterations to no violation, and the round 44
minutes at 12 threads.

The same round, run again by hand with ``ECO_ROUTE = incremental`` at 3 threads beside sign-off, had 12 violations at
half of its first iteration after 15 minutes, where r12's incremental attempt had 5,939 after its first; it was
stopped there to free its 17.8 GB for sign-off (``r13/eco_round2_incremental_trial.txt``), so whether incremental
rounds now converge is not known.

Sign-off
--------

``make signoff`` built the views and ran sign-off and the own checks on the second round's layout
(``r13/signoff.txt``, ``r13/clock_report.txt``, ``r13/own_checks.txt``). Sign-off read SIGNOFF FAIL with 27 checks
passed and three failed:

- ``slack`` passes in every mode and corner: setup +4.0 ps at SS from the sequence macro's read data to
  ``lookup_pipeline.u_request_window.newest_start[4]`` (a path through a typical-only SRAM view, so an estimate), and
  +8.6 ps on register paths; hold +4.1 ps at FF, from ``descriptor_buffer.p8_record[55]`` to
  ``descriptor_buffer.entry[6].upper[17]``. The input ports' hold at FF is +5.7 ps (``r13/worst_paths.txt``, from
  ``runs/r8/path_classes.py``). Slew passes at 0.287 ns, IR at 1.53% on VDD and 1.78% on VSS at 147.4 mW, and
  routing with no violation, short or open.
- ``clocks`` fails on clock-pin slew at TT: 84.9 ps against 60 ps on 17 of 15,466 pins, all loads of
  ``clknet_leaf_9_clock_tap_t_registers_out``. That leaf is a BUFx8 at (23.2, 71.3) um with 30 registers from
  x = 2.6 to 40 um and y = 58 to 75 um, in the pockets above the short macro stacks; the tree stage's leaf clusters
  allow 30 registers within 60 um. The slew was already there after the route stage: 86.2 ps at TT and 93.5 ps at
  SS at ``entry[186]_reg/CLK``, and each round left it within 1.3 ps (``r13/leaf_slew.txt``). The first round saw the
  leaf over its 50 ps bound, but its two slew steps do not fit such a leaf: a leaf buffer moves only when it stands
  more than 8 um from the middle of its registers, and a reach buffer goes in only for registers more than 40 um
  from it, and this leaf had neither. It is a heavy leaf, not a misplaced buffer; splitting it, or a larger leaf
  buffer, is the fix to try next.
- ``rebuilt`` fails because the committed views were rel1's; with r13's views committed (commit d0b317d),
  ``signoff run --only rebuilt`` passes.
- ``record`` fails because runs/signoff.csv holds rel1's figures: cell area 11,697 against 11,975 um2, power 147.4
  against 153.5 mW and wire length 709,550 against 746,956 um are more than 2% away.

The project's checks all pass: the clock report (303.1 ps of insertion delay and 58.2 ps of skew at SS, 244.0 and
50.2 at TT, 215.4 and 48.2 at FF, in every mode), the SLVT share (2.9% of 75,367 cells), the scan report (16 chains of
953 or 954 flops, 13 lockup latches), the scan flush, xcheck, ``ir-bist`` (1.48% and 1.68% at 133.1 mW) and the
register map. ``r13/layout.png`` is the final layout (``scripts/layout_picture.py`` on its DEF).

Not checked
-----------

The whole run with ``--record`` on r13's layout, and a whole run that reads the verdict with r13's views committed,
were not made in this session. The run was stopped once and went on at a later commit, as the table above shows; the
stages up to routing ran at commit 512df41, whose flow equals e1d81b6's up to the ECO script. Whether the ECO rounds'
routing converges incrementally was not learned. The route stage's setup after repair at global route was worse than
r12's (-10.67 ps against -2.62 ps); its paths were not read, and the ECO rounds closed it.

r11: the shallow tree routed, with clock balancing in the ECO rounds
====================================================================

Run r11 takes r9's placement (the stages up to ``3_place.odb`` of the release run rel1, byte-equal to r9's, copied
with their stamps into an empty build folder of a clean clone) through the tree of the r11tree record, routing and
ECO rounds, at 12 threads. The stages ran at these commits:

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - Time (s)
   * - tree (``cts.tcl``, first session), repair and chain reorder (``cts_repair.tcl``)
     - 4d15a14
     - 158, 457
   * - route, finish
     - 4d15a14
     - 4,668, 149
   * - first ECO round
     - 4d15a14 (its ECO script equals 3ffedc0's)
     - 3,428, finish 158
   * - second ECO round, views, whole sign-off run
     - f3d21ff, with the first round's layout held (``make signoff THREADS=12 -o build/kielder_mra/eco/6_final.odb``)
     - 2,133, finish 148
   * - third ECO round, beside the sign-off run
     - d405fd1 (``make eco ECO_ROUNDS=3 THREADS=6 -o`` both earlier rounds)
     - 3,554 at 6 threads beside sign-off runs, finish 148

Two first attempts stopped in the tree stage: the seeded folder lacked the scan chains' hand-off
(``scan_chains.txt``), and then ``repair_design`` in the chain reorder stopped with ORD-2018 in the session that had
built the tree (commit e30d56d). The tree stage runs in two sessions since commit 4d15a14.

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - r9 (rel1's tree stage, 8 threads)
     - r11
   * - clock report before repair, SS insertion and skew (ps)
     - 356.5, 45.9 (after repair)
     - 287.0, 46.3
   * - setup endpoints before repair
     - 4,885
     - 4,531
   * - after repair: setup WNS, TNS (ps); hold WNS (ps)
     - -16.29, -2,605; +4.99
     - +0.01, 0; +5.00
   * - hold buffers
     - 1,715
     - 1,581
   * - leaves, lockup latches of the chain reorder
     - 1,983, 52
     - 1,175, 28
   * - cells after the stage
     - 77,754
     - 75,482

Most setup endpoints before repair were scan-enable pins (3,044 of the 3,817 that a probe on the tree's database
counted at SS), which the repair met by sizing the enable tree.

Route
-----

Global routing ended with no overflow (M3 at 41.4% of its capacity, 881,082 um against r9's 915,480 um). Repair at
global route took setup from -85.3 ps to -2.62 ps (TNS -4.0 ps) and inserted 172 hold buffers (r9: -198.7 ps to
-4.93 ps, TNS -22.1 ps, 44 hold buffers). Detailed routing took 44 minutes at 12 threads and ended with no violation:
730,725 um of wire and 883,182 vias (r9: 750,746 um and 908,850 vias).

Clock figures by stage
----------------------

The project's clock report (``scripts/clock_report.tcl``) in func mode; every mode gave the same figures at SS.

.. list-table::
   :header-rows: 1

   * - Layout
     - SS insertion, skew (ps)
     - TT
     - FF
   * - tree stage, before repair (placement parasitics)
     - 287.0, 46.3
     - 227.5, 37.5
     - 197.7, 34.8
   * - routed, before the ECO rounds (its extraction)
     - 322.2, 83.5
     - 262.1, 73.1
     - not read
   * - first ECO round
     - 332.2, 94.5
     - 266.6, 78.4
     - 233.3, 71.0
   * - second ECO round
     - 336.8, 92.7
     - 269.7, 75.9
     - 234.9, 67.1
   * - third ECO round
     - 308.1, 61.5
     - 250.9, 55.0
     - 221.9, 52.9

Routing made the tree 35 ps later at SS, as it did r9's, but spread it: before the ECO rounds the latest sinks were
window macro 0 (327.8 ps, nominal delays at SS), whose BUFx6f clock buffer drove 50 fF with 99 ps of slew, and the 30
registers of leaf ``clkbuf_leaf_12``, whose BUFx8 drove 32 fF (327.1 ps, against 307.7 ps for the 99th percentile of
registers); the earliest 1% lay 6 to 12 ps ahead of the rest (``r11/clock_arrivals.txt``). Leaves of up to 30
registers within 60 um, which took 4.5 ps off at the tree stage (r11tree, D5), gave such heavy leaves after routing.
The first round's reach buffer, which the ECO script puts behind a leaf buffer for a far register, then clocked
``qp_match.level1[8].node.valid[1]`` 17.6 ps after any other register and raised skew to 94.5 ps.

The second round balanced the late and early sinks on the extraction (commit f3d21ff): two leaf buffers grew to
BUFx12f, six early leaves took a BUFx4 delay buffer, and window macros 0 and 1 took their buffers' feed from one level
up. Its ECO script did not yet move the first round's reach buffers, which commit d405fd1 does, with new reach buffers
standing beside their leaf buffer. The third round ran that script.

The third round moved both reach buffers up beside their leaf buffers and delayed twelve more early leaves with a BUFx4
driving each leaf (the script of commit d405fd1). Its latest register is ``config_unit.reply_early[25]`` and the SRAMs
lie between 251.1 and 305.2 ps. Commit 91bce95 then put an early leaf's delay buffer ahead of its leaf buffer, after
the second round's BUFx4 on leaf 129 had given that leaf 82.1 ps of clock slew at SS, and bounded the early leaves at
70 ps below the late bound instead of at the 1st percentile, which found new leaves in every round. That script has
run only dry (``r11/clock_steps_dry_run.txt``, part 3), not as a round.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS on entry (flow SDC, extraction)
     - Setup endpoints repaired
     - Hold buffers
     - Routing
   * - first
     - -35.0 ps
     - 2,565
     - 92
     - 776 nets; stopped once with DRT-1231 on ``lookup_pipeline.p2_row[4]_reg/SI`` and cleared 172 nets around it;
       ended with 101 violations of the router's own, which the second round cleared
   * - second
     - -77.5 ps
     - 2,121
     - 16
     - 151 nets, no stop, no violation left
   * - third
     - -54.5 ps
     - 621
     - 52
     - 333 nets; not read further

The worst setup paths on entry run from ``scan_mode``, which the flow SDC leaves free (see the README).

Sign-off on the second and third rounds
---------------------------------------

No whole sign-off run has read r11. ``signoff run --only timing,equiv`` on the second round (``-j 6``, beside the third
round) gave (``r11/signoff_eco2.txt``, worst paths by class in ``r11/path_classes_eco2.txt``):

- PASS equiv, parasitics, electrical (31 items) and corners;
- FAIL slack: setup at SS -0.9 ps from ``lookup_pipeline.p3_psn[2]`` to ``lookup_pipeline.p4_slot[2]``, one endpoint
  in func, scan_capture, mbist and tap; hold passes, worst +2.8 ps at FF from ``s_axis_tdata[295]``;
- clocks, sdc, constrained and exceptions had not finished when the record was written.

On the third round, ``signoff run --only slack,electrical,clocks,equiv`` (``-j 6``) had passed equiv when the record
was written; its slack tables for four modes were read before its verdict (``r11/path_classes_eco3.txt``, the tap
mode's table not yet complete):

- setup at SS: -1.6 ps from ``descriptor_buffer.head_select[8]`` to ``m_axis_tdata[357]`` (registers), +7.8 ps into
  the sequence macro's read address, +13.0 ps from ``m_axis_tready``;
- hold at FF: -1.9 ps from ``s_axis_tdata[348]`` and -1.7 ps from ``lookup_pipeline.p7_address[4]`` to the next
  register, +5.0 ps on the scan shift paths and +5.2 ps into a store macro.

So the third round traded the second round's -0.9 ps of setup for -1.6 ps, and its hold misses by up to 1.9 ps at
FF; both are in the range that an ECO round's repair margins (10 ps setup, 5 ps hold on the flow's extraction) should
cover, but the routed result missed them.

``r11/layout.png`` is the third round's layout (``scripts/layout_picture.py`` on its DEF).

Judgement
---------

The shallow tree meets both clock limits after routing once the ECO rounds balance late and early sinks: 308.1 ps of
insertion delay and 61.5 ps of skew at SS on the third round, against 391.5 ps and 60.9 ps on the release layout. The
third round misses setup by 1.6 ps and hold by 1.9 ps at sign-off, so a further round or a margin is still due. The
flow at the commit after this record has not run from the start; a clean-checkout ``make signoff`` is the run that
can close the insertion-delay item, and its first ECO round already carries the clock steps.

Not checked
-----------

The layout was not signed off as a whole: DRC, LVS, routing, antenna, power, IR, gatesim and the project's own scan,
SLVT and IR scripts did not run on r11, and the views were not rebuilt. The third round's routing was not inspected
beyond its log's end. r11's rounds ran at three commits, and a make from the head would give different rounds,
since the ECO script changed between them. The clock paths and arrival spreads above were read in func mode only; the
clock report covers every mode.

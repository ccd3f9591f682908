r9tree: clock-tree trials on r8's placement
===========================================

Run r9tree builds the clock tree again on r8's placed database (``3_place.odb`` of run r8, copied into each trial's
build folder) with the tree script as it grew through commits 18f3781 and 7461fec, which leave the default tree as it
was. r8e's clock report gives 379.7 ps of insertion delay at SS against the specification's 350 ps, with 44.1 ps of skew
(record r8). The trials ran ``make cts-trial`` (the tree without repair, then ``scripts/clock_report.tcl`` in the func
mode only, since every mode gave the same figures in r8's reports), at 4 threads unless noted. The three trees judged at
global route ran the whole tree stage (``make cts``, 3 threads for J6 and J7, 4 for J8), then
``r9tree/probe_clock.tcl``, which is ``r7/grid_probe.tcl`` with ``PROBE_GRID`` none at 4 threads plus the hold TNS and a
SPEF of the global-route parasitics for the clock report.

Cause
-----

r8's tree (T0) reproduces r8's figures, 355.7 ps and 25.7 ps at SS. The 13 clock gates of the descriptor data
(``descriptor_buffer.entry[k].data_gate``) drive 384 registers each, spread over about 120 by 70 um, so their second
trees are four levels deep. Their latest registers reach 373 to 382 ps at the tree's estimate without any delay
buffer, while no other branch passes 336 ps without padding (r9tree/branches.txt). The trim step padded 126 of the 139
branches up to them, with 432 BUFx2 in all and up to four ahead of one gate. The padding target was also taken
afresh each round, and a BUFx2 often adds 20 to 30 ps against a 15 ps step, so the target crept up by the overshoot.

Changes
-------

The tree script had four new settings (commit a8cdcca), whose defaults kept r8's tree. They left the flow again before
the closing run, since none won at global route; they stand at that commit for later trials.

.. list-table::
   :header-rows: 1

   * - Setting
     - Default
     - Effect
   * - ``CTS_LARGE_GATE``
     - 0 (off)
     - A clock gate with more registers behind it than this takes a tap of its own at the centroid of such gates,
       fed from the end of the trunk.
   * - ``CTS_TRIM_TARGET``
     - ``latest``
     - At ``first`` the padding target stays at the first round's latest branch, and a branch whose registers then
       end later than the latest register before padding gives back its last delay buffer.
   * - ``CTS_TAP_TRIM``
     - ``output``
     - At ``input`` a register tap's delay buffers stand ahead of the tap buffer, where each adds 17 to 25 ps instead
       of about 28 ps behind it.
   * - ``CTS_MACRO_LATE_PS``
     - 0
     - An SRAM within this many ps of the latest register keeps its clock buffer on its leaf net.

Trials
------

Each trial adds its settings to those of the one before (r9tree/trials.txt). Clock buffers count every buffer of the
core and TCK trees, delay buffers included, and the worst clock slew is the worst slew at SS at any input of the core
clock network (r9tree/clock_cells.tcl). In T0 it is an SRAM clock pin, and from T2 on the input of the large gates'
tap, which hangs 73 um off the trunk.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings added
     - SS insertion, skew (ps)
     - TT
     - FF
     - Clock buffers (delay)
     - Worst clock slew (ps)
     - SRAM moves
   * - T0
     - none (r8's tree)
     - 355.7, 25.7
     - 279.0, 20.2
     - 240.1, 18.8
     - 2,881 (432)
     - 71.3
     - 10
   * - T2
     - ``CTS_LARGE_GATE=200``, ``CTS_TRUNK_STEP=110``
     - 336.1, 32.9
     - 267.3, 26.9
     - 231.6, 24.5
     - 2,735 (280)
     - 83.7
     - 12
   * - T3
     - ``CTS_TRIM_TARGET=first``, no give-back yet
     - 321.2, 34.9
     - 256.1, 28.3
     - 222.5, 25.7
     - 2,566 (111)
     - 83.7
     - 12
   * - T4
     - ``CTS_TAP_TRIM=input``
     - 312.9, 26.7
     - 248.9, 21.1
     - 215.5, 18.7
     - 2,566 (111)
     - 83.7
     - 9
   * - T5
     - the give-back of ``CTS_TRIM_TARGET=first``
     - 309.0, 25.9
     - 247.8, 22.5
     - 216.4, 22.4
     - 2,556 (101)
     - 83.7
     - 10
   * - T6
     - ``CTS_LEAF_BUFFER=BUFx12f_ASAP7_75t_SL`` for the SRAM buffers
     - 308.3, 25.2
     - 245.8, 20.4
     - 213.2, 19.2
     - 2,556 (101)
     - 83.7
     - 5

The large gates' tap took the 13 data gates' latest registers to about 306 ps before padding, and a trunk of two buffers
instead of three took about 15 ps off every branch. With the target held, the rounds stopped at 4 instead of 8, and the
give-back removed the last 4 ps of overshoot. In T6 the latest branches are the skid gates of the output slice at 325 to
330 ps unpadded, then the upper halves of the descriptor entries. T1 (``CTS_LARGE_GATE=200`` alone) has no clock report,
because the script was edited while it ran. The tree's own estimate put its latest register at 370.5 ps against 382.3 ps
for T0.

Global route
------------

J6 is the tree stage with T6's settings. J7 adds ``CTS_MACRO_LATE_PS=20``, so that no SRAM buffer leaves its leaf net,
and J8 is J7 with r8's trunk of three buffers (``CTS_TRUNK_STEP=100``) (r9tree/grt_probe.txt). Global routing ended with
no overflow in each probe.

.. list-table::
   :header-rows: 1

   * - Figure
     - r8
     - J6
     - J7
     - J8
   * - tree stage: setup WNS, TNS (ps), hold WNS, hold buffers
     - -6.05, -165, +3.97, 9,006
     - -4.39, -126, +4.53, 8,177
     - -4.75, -136, +4.53, 8,192
     - -6.00, -382, +4.57, 8,062
   * - probe: setup WNS (ps), TNS (ns) at SS
     - -90.5, -15.4
     - -115.3, -27.5
     - -113.2, -20.2
     - -100.8, -15.0
   * - probe: hold WNS, TNS (ps) at FF
     - -13.9, -78
     - -45.1, -1,089
     - -29.9, -452
     - -24.7, -598
   * - clock report at global route, SS insertion and skew (ps)
     - 357.6, 34.1
     - 329.3, 54.3
     - 312.6, 40.7
     - 326.4, 35.9
   * - TT
     - 279.5, 28.0
     - 269.6, 52.5
     - 253.6, 39.5
     - 260.6, 32.9
   * - FF
     - 240.6, 27.1
     - 239.9, 53.7
     - 223.9, 40.5
     - 227.1, 32.3

J7 meets the insertion limit at global route with 37 ps to spare, but loses 22.7 ps of setup WNS, 4.8 ns of TNS and 16
ps of hold against r8's tree. Its skew grows from 28.3 ps on the tree stage's database
at placement to 40.7 ps at global route, against 25.6 ps to 34.1 ps for r8 (record r8). In J6 and J7 the latest register
at global route is ``egress.group[3].skid_data[30]``. Its leaf net, driven from 30 um away, adds 10 ps at placement and
48 ps at global route in J6. The same register was the latest at TT and FF in r8e's routed report, with 110.8 ps of
clock-pin slew. The worst hold path of J6 and J7 ends on that leaf (``skid_data[36]``, a scan input). J6 moved 5 SRAM
buffers onto second-level nets, and its worst setup path ends on the write mask of window macro 7, whose clock came 46
ps ahead of the launching register. With the SRAMs on their leaves (J7), the worst path starts at the sequence memory,
clocked 58 ps after the capturing register. Both SRAM paths rest on the macros' typical-only views, so their figures are
estimates.

B, J6 and J7 all have the trunk of two buffers, and all three lost 23 to 29 ps of setup WNS. J8 keeps r8's three
buffers and reaches 326.4 ps and 35.9 ps at SS at global route. Its setup TNS (-15.0 ns) is slightly better than r8's,
but its worst path is r8's own (from ``u_request_window.same_as_w4`` through the 96-load buffer ``place16269``,
launched from tap t10 and captured from tap t01) with 10.3 ps less slack, and its hold is 10.7 ps worse at the output
slice's skid registers. Neither J7 nor J8 is as good as r8's tree at global route in every figure, so the default stays.

Settings for a routed run
-------------------------

Only a routed run, with its repair at global route, can decide between the trees. The candidate is J8's tree, whose
timing at global route is closest to r8's, with 31 ps less insertion delay there::

   CTS_LARGE_GATE=200 CTS_TRIM_TARGET=first CTS_TAP_TRIM=input
   CTS_LEAF_BUFFER=BUFx12f_ASAP7_75t_SL CTS_MACRO_LATE_PS=20

r8's routed clock report ran 22 ps above its figure at global route, so J8 would land near 348 ps after routing, with
little margin. J7 (the same with ``CTS_TRUNK_STEP=110``) leaves 37 ps at global route, at the timing cost above.

Either tree's first fix would be the skid leaves of the output slice, where each gate's 64 registers are spread over 80
to 90 um of the band.

Not checked
-----------

No trial was routed in detail or signed off. The trials measured the func mode only. The probe ran before any repair at
global route, as r8's did. The default tree was run again at commit 7461fec and gave T0's figures to the 0.1 ps
(r9tree/trials.txt holds the run at the earlier commit).
Routed tree of r9g2
-------------------

The routed tree of r9g2 (r8's tree on r9's placement, after both ECO rounds) was compared stage by stage with the tree
stage's own estimate on r9's ``4_cts.odb`` (``r9tree/arrival_compare.tcl``, nominal delays at SS without derate, one
thread, run on both databases; ``r9tree/routed_vs_estimate.txt``). Routing adds 17.7 ps to the median register and
35.7 ps to the latest one:

.. list-table::
   :header-rows: 1

   * - Late arrival at SS, no derate (ps)
     - Earliest
     - Median
     - 90th percentile
     - Latest
   * - estimate after the tree stage (r9)
     - 318.5
     - 347.5
     - 354.1
     - 363.7
   * - extracted, routed (r9g2)
     - 338.8
     - 365.2
     - 374.0
     - 399.4

The tree stage padded every branch towards the gated descriptor registers, which set the target (371 ps at the
tree's own estimate, delay rounds in ``logs/cts.log``). The latest registers after routing are not gated ones. They
hang on the east register tap t11, which carries three BUFx2 delay cells (57 ps) from that padding. On the path to
``lookup_pipeline.p6_stored_address[30]_reg`` the second split's wire adds 14.5 ps over the estimate and the leaf
buffer ``clkbuf_leaf_22``, fed over about 30 um from its level-4 driver, adds 20.5 ps, so the padded branch grows by
37.5 ps against 20.7 ps for the latest gated register (``descriptor_buffer.entry[9].data[100]_reg``), whose growth is
spread evenly over its thirteen stages. The clock report's 391.5 ps is the mean of that register's early and late
arrivals with the 5% derates.

A tree that meets 350 ps after routing therefore needs its latest branch at about 315 ps at the tree stage's estimate,
which agrees with J7 and J8 above. Three changes follow from this and have not been tried: clock gates cloned for each
cluster of their registers, so that the gated branches lose two or three tree levels and stop setting the padding
target; register taps placed in their clusters rather than on the trunk's row; and leaf feeds kept short, or modelled
on the layers that they are routed on, so that the balance made at the tree stage holds after routing. Each needs a
routed run with its ECO rounds to judge.

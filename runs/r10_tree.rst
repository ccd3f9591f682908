r10tree: copied clock gates and a held padding target on r9's placement
=======================================================================

Run r10tree builds the clock tree again on r9's placed database (``3_place.odb`` of run r9, with r9's stamps, so that
no earlier stage ran again) with three new settings of the tree script, all off by default. Each trial ran ``make
cts-trial`` at 4 threads, which builds the tree without timing repair or the chain reorder and then runs the project's
clock report in every mode with placement parasitics. The figures below are the func mode's. R9 is r9's own tree-stage
database (``4_cts.odb``, after repair) in the same report. The trials ran beside the release run, niced, and were
judged at the tree stage only.

Cause
-----

The section on r9g2's routed tree in the r9tree record shows that the tree stage pads every branch towards the 13
descriptor data gates, whose 384 registers each sit behind a four-level tree. Their latest registers set the padding
target, and routing then adds 18 to 36 ps. A copy of each such gate for every cluster of at most 96 of its registers
takes two levels off those branches.

Settings
--------

The settings were written for these trials (commits 6af3472, 4b913c4 and c85e1fc) and left the flow again in the
commit after this record, so that the flow stays the one of the release run. They stand at c85e1fc for later trials.

.. list-table::
   :header-rows: 1

   * - Setting
     - Default
     - Effect
   * - ``CTS_GATE_CLONE``
     - 0 (off)
     - A clock gate with more registers than this gets a copy for each cluster of them (median splits, alternately in
       x and y). Each copy shares the gate's clock, enable and test enable, and stands at its cluster's centre.
   * - ``CTS_TRIM_TARGET``
     - ``latest``
     - At ``first`` the padding target stays at the first round's latest branch. A delay buffer adds 20 to 30 ps
       against a 15 ps step, so a target taken afresh each round creeps up by the overshoot.
   * - ``CTS_TRIM_BY``
     - ``mean``
     - At ``latest`` a branch is judged by its latest register rather than its mean. A wide branch is then no longer
       padded until its latest register passes every other branch.

Trials
------

Each trial adds its setting to those of the one before (``r10tree/trials.txt``). Arrival is the nominal late arrival at
SS (``r9tree/arrival_compare.tcl``). Clock buffers and the worst clock slew are counted as in the r9tree record.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings added
     - SS insertion, skew (ps)
     - TT
     - FF
     - Nominal arrival at SS, median and latest (ps)
     - Clock buffers (delay)
     - Worst clock slew at SS (ps)
   * - R9
     - none (r9's tree, after repair)
     - 356.5, 45.9
     - 281.2, 36.8
     - 242.0, 31.9
     - 347.5, 363.7
     - not counted
     - not counted
   * - C1
     - ``CTS_GATE_CLONE=96`` (13 gates, 40 copies)
     - 332.3, 30.8
     - 264.1, 26.8
     - 229.0, 25.3
     - 323.8, 339.3
     - 2,225 (342)
     - 71.3, an SRAM clock pin
   * - C2
     - ``CTS_TRIM_TARGET=first``
     - 332.6, 44.9
     - 264.3, 38.8
     - 229.2, 36.0
     - 309.2, 339.6
     - 1,978 (95)
     - 79.9, a clock gate's clock pin
   * - C3
     - ``CTS_TRIM_BY=latest``
     - 324.4, 50.9
     - 256.1, 38.3
     - 220.6, 31.9
     - 304.9, 330.7
     - 1,963 (80)
     - 79.9, as C2

The copies took the padding target from 371 ps to 327 ps at the tree's estimate (with the flow SDC's late derate), and
C1's latest register fell by 24 ps. In C1 the target still crept to 345 ps over eight rounds. C2 held it at 327 ps and
used 247 fewer delay buffers, but its latest register stayed on register tap t11, whose branch mean lay well below its
latest register and so took a delay buffer of 29 ps. C3 left that branch unpadded. Its latest branches are now the
``upper`` gates of the descriptor entries and the ingress table entries, unpadded at about 327 ps, and skew rose to
50.9 ps, within the specification's 80 ps.

Judgement
---------

C3 lies 32 ps below r9's tree at the tree stage. r9's tree grew from 356.5 ps there to 391.5 ps after routing and its
ECO rounds, so C3 would land near 359 ps, still over the specification's 350 ps. The next levels to take off are in the
gated branches: the gates' own tap reaches 175 gates through a four-level tree ahead of each gate. Routing growth on long
leaf feeds also counts, as the r9tree record's section on r9g2 shows.

Not checked
-----------

No trial was repaired, routed globally or in detail, or signed off, so their setup and hold are unknown. The worst
clock slew at SS rose from 71.3 ps to 79.9 ps at a clock gate's clock pin, which sign-off judges at TT against 60 ps.
The trials skip the chain reorder, so their databases keep the placement's four lockup latches instead of r9's 52, and
their clock reports count 48 fewer sinks; every register is counted in both. Copied gates add cells that sign-off's
equivalence check must match to the synthesized netlist's gates, which was not tried. The trial databases and logs
are in the trial build folder only, and ``r10tree/trials.txt`` holds their lines.

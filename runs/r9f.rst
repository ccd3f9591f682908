r9f: ECO rounds on r9 with the trunk laid again
===============================================

Run r9f is ``make`` of the two ECO rounds of commit c7e37ba on r9's finished database, in a clone of its own whose
build folder held a copy of r9's stages; every stage up to the finished database was taken over, since the content
of its inputs matched r9's stamps. Against r9e, each round removes the wires of the six nets with the trunk's rule, so
that the router lays them again at their real width (design review T7), takes the stored access points of a placed
twin for each changed cell where every changed cell has one, and answers DRT-1231 by clearing the nets around the
named cell and routing incrementally again.

First round
-----------

The repairs were r9e's: the ``tck`` leaf buffer moved, 21 ports buffered, 308 cells added, resized or moved, 557 nets
without their wires. 13 changed cells had no placed twin, so pin access ran on every cell. Incremental routing
stopped where r9e's did, and the retry went through:

.. code-block:: text

   eco: 6 nets with a non-default rule lose their wires
   eco: no access class for 13 changed cells, pin access runs on every cell
   eco: 557 nets lose their wires, 669 nets to route
   [ERROR DRT-1231] Pin lookup_pipeline.p5_region_length\[7\]_reg/D does not have access point
   eco: incremental detailed routing stopped on lookup_pipeline.p5_region_length\[7\]_reg/D, 176 nets around it lose their wires

The router's violations ran 3,560 and 139 in the first pass, and 3,761, 197, 125 and then 69 in the second, where
they stayed until its last iteration (24 end-of-line keep-out, 18 shorts, 14 metal spacing, 6 cut spacing, 6
end-of-line spacing, 1 cut short, most of them beside supply straps on M3 and M4, as in r9e). The round took 4,779 s,
two passes over the die.

Sign-off's routing check on the round's database passes every rule, with no spacing marker beside the trunk
(runs/r9f/routing_check.txt), where r9e had 121. It fails only on the pending row for r8e3's markers, which matches
nothing now, so that row leaves signoff/pending. The router's own 69 violations do not appear in it.

Timed with the round's own extraction at SS under the flow SDC, setup is -61.8 ps, on paths from ``scan_mode`` through
a clone that the round made (``clone21642``, 172.8 ps); no sign-off mode has those paths, since each holds
``scan_mode`` constant. With ``scan_mode`` and ``scan_en`` held low, setup is +6.3 ps, into the egress skid gate from
``m_axis_tready``. Hold at the start of the second round is +3.9 ps.

Second round
------------

The second round (r9f2) started at -61.5 ps of setup under the flow SDC (the ``scan_mode`` paths above) and +3.9 ps of
hold. It moved no clock buffer and buffered no port, resized 162 cells (146 Vt swaps), cloned 3 and inserted 3 hold
buffers, and estimated +1.5 ps of setup after repair, with 5 endpoints still inside the 10 ps margin. Seven changed
cells had no placed twin, so pin access ran again. Incremental routing of 324 nets went through in one pass, and the
router's violations ran 1,997, 67, 41, 4, 4 and 0: the 69 that the first round left were cleared too. The round took
3,252 s. Its package was built by ``make views-commit RUN=r9f2`` (6 min 56 s at ``-j 2``), and the views check passes
at all three corners (setup within 0.01 ps at every port; hold at the outputs up to 23.8 ps better on the SS model).

.. list-table::
   :header-rows: 1

   * - Figure
     - r9 (finished)
     - r9f
     - r9f2
   * - setup WNS, own extraction, SS, flow SDC
     - -32.0 ps
     - -61.8 ps (from ``scan_mode``); +6.3 ps with it held low
     - not measured
   * - hold WNS, own extraction
     - -18.2 ps
     - +3.9 ps
     - not measured
   * - router violations left
     - 0
     - 69
     - 0
   * - sign-off routing markers
     - not run
     - 0
     - not run
   * - insertion delay and skew at SS (clock report)
     - 388.6 ps, 59.1 ps
     - 393.6 ps, 60.7 ps
     - 391.4 ps, 60.7 ps (closing run's own check)
   * - ECO stage time at 8 threads
     -
     - 4,779 s
     - 3,252 s

The closing run, ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit be20b56 beside the project, with
its build folder linked to this run's, took every stage over by content and started the sign-off run and the own
checks at 16:53. The tracked files' dates were set to their last commits, because the ECO rounds' finish and stream
rules still compare the dates of finish.tcl and stream.py with their outputs, and a fresh checkout would have made
them again. The sign-off run, which takes about 75 minutes, was stopped after its first checks to end the working
session: lock, rebuilt (the committed views equal the package), size, design, structure and placement passed.
Of the own checks beside it, these ended:

.. code-block:: text

   SS  func            15329      391.4    357.0     60.7 354.8..365.6    insertion over 350
   TT  func            15329      314.4    282.4     52.0 276.5..289.7
   FF  func            15329      274.3    243.7     46.6 234.8..249.8
   slvt_share: PASS, SLVT is 5.1% of the cells, at most 25.0%
   scan_report: PASS, 16 chains of 953 to 954 flops, 52 lockup latches, in the order of the hand-off, every flop shifted by scan_en

The clock report fails on insertion delay at SS in every mode, as on r8e3. Not run or not ended: timing, electrical,
clocks, routing, DRC, LVS, IR, gatesim, mutants and the record in the sign-off run, and scan flush, xcheck, ir-bist
and the register map among the own checks.

``r9f2/layout.png`` is r9f2's DEF drawn by ``scripts/layout_picture.py``. ``r9f/routing_check.txt`` holds the lines
of sign-off's routing check on the first round.

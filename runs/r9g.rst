r9g: r9's ECO rounds again, with slew judged on the extraction
================================================================

Run r9g is ``make eco`` at commit 3841c26 in a clean clone beside the project, on a build folder that held a copy of
r9's stages up to its finished database (taken over by content, as in r9f). Both ECO rounds ran again, because the
round script changed at the causes of r9f2's two sign-off misses (record r9f2): each round now judges data slew on its
extraction after setup repair, and gives a register far from the rest of a slow leaf clock net a clock buffer of its
own.

First round
-----------

The round began as r9f's did, with the ``tck`` leaf buffer moved and 21 ports buffered. The two new steps gave these
lines:

.. code-block:: text

   eco: clock_reach_0 at (87.59, 66.42) takes 1 registers of clknet_4_0__leaf_tap_tck
   eco: clock_reach_1 at (85.27, 66.34) takes 1 registers of clknet_4_2__leaf_tap_tck
   eco: slew 291.5 ps behind lookup_pipeline.u_address_generator.p6_byte_offset\[35\]_reg (SDFHx1_ASAP7_75t_L), which has no larger cell: slew_buffer_0 drives its net
   eco: slew 342.9 ps behind qp_match.leaf_data\[243\]_reg (SDFHx1_ASAP7_75t_L), which has no larger cell: slew_buffer_1 drives its net
   eco: slew pass 1, 38 drivers over 288.0 ps, 38 changed
   eco: slew pass 2, 1 drivers over 288.0 ps, 0 changed

The driver left in the second pass is the buffered flop, which still reads its old slew (the reason is not found).
Hold repair inserted 58 buffers, and 348 cells were added, resized or moved, against 308 in r9f. Incremental routing
stopped with DRT-1231 on the same pin as in r9f (``lookup_pipeline.p5_region_length[7]_reg/D``), and the retry
cleared 176 nets around it. The router's violations ran 3,715 and 135 in the first pass, then 3,977, 223, 146 and 89,
where they stayed (r9f: 69). The round took 4,371 s.

Second round
------------

The second round started at -61.9 ps of setup under the flow SDC, from ``scan_mode`` as in r9f, and +3.9 ps of hold.
It moved no clock buffer and gave no register a clock buffer of its own. Setup repair resized 139 cells (123 of them
Vt swaps) and cloned 3, the slew step upsized one driver, and hold repair inserted 3 buffers: 136 cells changed in
all. Incremental routing of 258 nets went through in one pass, and the router's violations ran 1,807, 43, 22, 3, 3
and 0. The round took 3,183 s. ``make views-commit RUN=r9g2 -j4`` then built the package in 4 min 20 s; the views
check passes at all three corners, with setup within 0.01 ps at every port and hold at the outputs up to 23.9 ps
better on the SS model (16.9 ps on TT, 13.3 ps on FF). The LEF abstract equals r9f2's, and the three models changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - r9f (round 1)
     - r9g (round 1)
     - r9f2 (round 2)
     - r9g2 (round 2)
   * - cells added, resized or moved
     - 308
     - 348
     - 160
     - 136
   * - router violations left
     - 69
     - 89
     - 0
     - 0
   * - round time at 8 threads
     - 4,779 s
     - 4,371 s
     - 3,252 s
     - 3,183 s

``r9g2/layout.png`` is r9g2's DEF drawn by ``scripts/layout_picture.py``.

Sign-off
--------

The closing run is ``make signoff SIGNOFF_FLAGS=--record`` in the same clone, brought to commit 097cc3d (the views of
r9g2 committed) with its tracked files' dates set to their last commits; every stage and the package were taken over
by content. The sign-off run took 3,429 s, with the own checks beside it.

.. code-block:: text

   PASS  electrical   31 of 31 items passed, 1679 s
   PASS  slack        102 of 102 items passed, 1686 s
   PASS  clocks       40 of 40 items passed, 3427 s
   SIGNOFF PASS kielder_mra: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make signoff`` still exits with an error, because the project's clock report fails on insertion delay at SS in
every mode (391.5 ps against 350 ps; skew 60.9 ps). Every other own check passes: SLVT share (5.1%), the scan report
and scan flush (16 chains of 953 or 954 flops, 52 lockup latches, 1,034 bits), xcheck on the RTL and the final
netlist, ir-bist (1.50% VDD, 1.70% VSS at 138.9 mW) and the register map. ``r9g2/`` holds the verdict lines, the worst
path of each class, the own checks' verdicts and the gatesim BIST lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - r9f2
     - r9g2
   * - verdict
     - SIGNOFF FAIL (clocks, electrical)
     - SIGNOFF PASS
   * - setup WNS
     - +9.7 ps
     - +9.2 ps, into window macro 0's read address from the P1 row select
   * - hold WNS
     - +4.9 ps
     - +4.9 ps
   * - worst data slew, SS
     - 0.3224 ns (1 pin over)
     - 0.306 ns
   * - worst clock-pin slew, TT
     - 65.9 ps (1 pin over)
     - 41.9 ps
   * - IR drop, sustained traffic (VDD, VSS)
     - 1.54%, 1.75%
     - 1.54%, 1.75% at 153.5 mW
   * - insertion delay, skew at SS (clock report)
     - 391.4 ps, 60.7 ps
     - 391.5 ps, 60.9 ps
   * - cells in the final netlist
     - 78,094
     - 78,098

Not checked
-----------

The ECO rounds of this run were made on a copy of r9's stages, and no run from an empty build folder has made r9g2
yet; the release run at commit 17fe892 repeated r9 through routing only (record r9f2). The integration notes still give
r9f2's figures.

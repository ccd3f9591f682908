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

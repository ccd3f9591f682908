r5: gated scan outputs, macro clock feed and trunk width
========================================================

Run r5 repeats the flow from global placement with three changes that r4 called for. The stitcher drives each
``scan_out`` through an AND2x2 with ``scan_mode``, placed at its port. Each SRAM's clock buffer is fed from the net
above its nearest leaf buffer instead of from the leaf net. The clock trunk's non-default rule is three times the
minimum width instead of two. It reached GDS and a DRC run; its ECO and a whole sign-off run were not made.

The first attempt placed the scan output gates at each chain's last flop. After the clock tree the flow's SDC then
timed ``scan_mode`` to ``scan_out`` across the die, 345 ps short, and the extra load on ``scan_mode`` slowed its reset
bypass by 50 ps. That attempt was stopped after the clock tree, and the gates were moved to the ports.

.. list-table::
   :header-rows: 1

   * - Figure
     - r4
     - r5
   * - setup WNS and TNS after the tree (flow SDC, SS)
     - -1.15 ps, -1.15 ps
     - -1.96 ps, -13.4 ps
   * - hold WNS after the tree, hold buffers
     - +3.76 ps, 7,321
     - +3.95 ps, 6,944
   * - setup and hold at global route, after repair
     - -1.47 ps, +4.80 ps
     - -2.68 ps, +4.29 ps
   * - detailed route
     - 0 violations, 695,290 um
     - 0 violations, 695,540 um
   * - ``make xcheck`` on the final netlist
     - nine ``scan_out`` bits unknown
     - pass
   * - clock report at SS, macros included (own extraction)
     - 385.9 ps insertion, 89.4 ps skew (after the ECO)
     - 365.8 ps insertion, 66.6 ps skew
   * - clock report at FF
     - 254.9 ps, 52.8 ps
     - 244.9 ps, 42.0 ps

Feeding the macro buffers one level up moved the macro clock pins from 344 to 386 ps to 318 to 366 ps at SS, and the
skew now meets its limit in every corner. The insertion delay at SS is still 16 ps over the 350 ps cap. The trim
rounds raise every register branch to within 15 ps of the latest one, 336 ps before routing, which leaves no room for
the macros or for the routed wires. A lower trim target, or fewer trunk stages ahead of the taps, is the next step.

The chain trace passes on the r5 netlist with the new gates. ``signoff run --only drc`` on r5 finds no M7.W.3 marker
in the 87 of 435 windows that the deck drew, where r4 had four; other windows were not drawn.

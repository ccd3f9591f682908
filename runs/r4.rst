r4: first routed layout and whole sign-off run
==============================================

Run r4 took the placement of r2 through the clock tree again with a hold margin of 5 ps (15 ps in r3), then global
route, repair, detailed route, fill and GDS, all at 8 threads. It is the first run with a routed database, and the
first whole ``signoff run`` was made on it.

The lower hold margin cut the hold buffers after the tree from 11,526 to 7,321 and the setup repair at global route
ended at +0.03 ps, against -5.7 ps in r3. Detailed routing took 45 minutes and ended with no violation; the whole route
stage took 88 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - r3
     - r4
   * - setup WNS after the tree (flow SDC, SS)
     - -0.91 ps
     - -1.15 ps
   * - hold WNS after the tree
     - -32.2 ps
     - +3.76 ps
   * - hold buffers after the tree
     - 11,526
     - 7,321
   * - global route overflow, wire
     - 0, 858,408 um
     - 0, 857,710 um
   * - setup and hold at global route, after repair
     - not reached
     - -1.47 ps, +4.80 ps (654 more hold buffers)
   * - detailed route
     - not reached
     - 0 violations, 695,290 um, 884,361 vias

Sign-off on the routed layout
-----------------------------

``signoff run signoff/kielder_mra.toml`` on r4 took 63 minutes. Besides the pending rows that no longer failed, it
found the misses below. The configuration's unread inputs (descriptor bits 511 to 384) and crossing names were then
corrected, and ``--only structure,crossings`` passes on r4.

.. list-table::
   :header-rows: 1

   * - Check
     - r4
   * - bench on the final netlist, equivalence, LVS, placement, macros, grid, routing, clocks
     - pass
   * - setup, SS, every mode
     - -13.7 ps, 58 endpoints, TNS -310 ps (``lookup_pipeline.p3_psn[7]`` to ``p4_bank_start[50]``)
   * - hold, FF and TT
     - -8.8 ps and -1.0 ps, from ``scan_in[0]`` to the SI pin of a collar flag
   * - slew
     - 10 pins up to 0.370 ns against 0.32 ns
   * - port buffers
     - 7 ports meet logic with no buffer
   * - static IR drop, traffic (152.7 mW)
     - 9.57% VDD, 12.0% VSS
   * - static IR drop, BIST (138.4 mW, ``make ir-bist``)
     - 9.37% VDD, 11.6% VSS
   * - DRC
     - 4 markers of M7.W.3; 39,686 markers in rules that stock blocks also break, not judged
   * - clock at the registers
     - 312.4 ps mean arrival at SS, 55.7 ps skew

The worst setup path launches from a leaf 44 ps later than the capturing leaf. Power is 152.7 mW, of which 111.0 mW is
counted for the SRAMs (Liberty's own figure for the fake macros plus ``power.macro_mw``), 11.8 mW for the clock and
2.0 mW for leakage. Drop concentrates at the three stacks of 64x64 macros in the west, 60 to 84 mV, and standard cells
see up to 45.7 mV on VDD and 66.4 mV on VSS. Even the east half drops 15 to 20 mV, so the M8 and M9 mesh and the
sparse M7 straps limit the grid as much as the macros do. The sustained traffic is the worse workload.

Causes and fixes
----------------

The M7.W.3 markers sit on the clock trunk, whose non-default rule doubled the width, an even multiple of M7's minimum
that the deck forbids. The trunk is now three times the minimum width.

The clock report, which now counts the SRAM clock pins, fails at SS with the macros as the latest sinks (347 to 374 ps
after the tree). Each macro was clocked by a buffer hung from a leaf net, one stage behind the registers. The buffer is
now fed from the net above the nearest leaf buffer (run r5).

``make xcheck`` on the final netlist finds ``scan_out`` unknown after reset in nine chains, which end on registers
without reset. The stitcher now gates each scan output with ``scan_mode`` at its port (run r5).

Sign-off's port check finds seven input ports that meet logic with no buffer between. The flow inserts no port
buffers, and the ECO stage now inserts one at each such port and keeps it from the repairs.

The layout picture is ``runs/r4/layout.png`` (macros along the north edge, datapath band below). The filler cells and
the M8 and M9 mesh cover most of the core in it.

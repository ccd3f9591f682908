r7: power grid without macro M6 straps
======================================

Run r7 repeats r6 from a clean checkout with ``make signoff`` (commit ff23305), with the macro grids' M6 straps taken
out (grid v11 of the power-grid study). Synthesis, placement and the clock tree came out exactly as in r6, since the
grid above M2 does not enter them.

.. list-table::
   :header-rows: 1

   * - Figure
     - r5
     - r6
     - r7
   * - global route: extra iterations, time, wire
     - 5, 1.5 min, 857,789 um
     - 38, 18 min, 984,205 um
     - 12, 3.6 min, 917,978 um
   * - global route resources on M6
     - 792,984
     - 721,049
     - 739,128
   * - setup WNS and TNS at global route, before repair (flow SDC, SS)
     - -86.0 ps, -94.1 ns
     - -370.7 ps, -148.5 ns
     - -269.4 ps, -128.6 ns
   * - setup WNS after repair at global route
     - -2.68 ps
     - stopped at -163 ps
     - -62.3 ps
   * - hold WNS at global route, after repair
     - +4.29 ps
     - not reached
     - -101.0 ps on scan inputs (RSZ-0064)

Detailed routing ended with no violation after 117 minutes of route stage. ``signoff run --only power,ir`` on the
final layout, before the ECO, gives the first drop within reach of the limit:

.. list-table::
   :header-rows: 1

   * - Figure
     - r4 (sign-off)
     - r7 (sign-off, before the ECO)
   * - power of the sustained workload
     - 152.7 mW
     - 153.9 mW
   * - static drop, VDD
     - 9.57%, 67.0 mV
     - 1.64%, 11.5 mV
   * - static drop, VSS
     - 12.0%, 84.0 mV
     - 2.76%, 19.3 mV (limit 2.4%)
   * - clock report at SS, insertion and skew
     - 385.9 ps, 89.4 ps (r4e)
     - 437.3 ps, 136.6 ps
   * - clock report at FF
     - 254.9 ps, 52.8 ps (r4e)
     - 325.8 ps, 117.9 ps

The VSS drop still peaks on the west 64x64 stacks (r7/ir_map.txt). The scan trace, the four-state reset check and the
SLVT count pass on the final netlist (r7/netlist_checks.txt). The clock report (r7/clock_report.txt) is far worse
than r5's, with registers of the window buffer as the latest sinks.

Taking the M6 straps out of the macro grids cut global routing's extra work to a third, but setup at global route
stayed 180 ps worse than r5's, and hold repair left 1,108 scan-input endpoints, the worst at
``u_request_window.entry[351]_reg/SI``, which point at clock nets that detour on their M6 and M7 layers.

Global-route probe
------------------

To find which part of the grid costs the routing, r7's clock-tree database was routed globally with four grids by
``r7/grid_probe.tcl`` (3 threads, no pin access, so the figures compare with each other and not with the flow's).

.. list-table::
   :header-rows: 1

   * - Grid
     - Core straps (M5, M6, M7 pitch)
     - Macro straps
     - Wire (um)
     - Setup WNS, TNS
     - Hold WNS
   * - r4
     - 10.8, 10.8, 21.6
     - M5
     - 878,877
     - -151.0 ps, -25.7 ns
     - -11.9 ps
   * - v12
     - 5.4, 10.8, 10.8
     - M5, M7
     - 886,847
     - -242.9 ps, -43.9 ns
     - -7.8 ps
   * - v14
     - 10.8, 5.4, 10.8
     - M5, M7
     - 902,982
     - -315.6 ps, -122.3 ns
     - -13.8 ps
   * - v11 (r7's own)
     - 5.4, 5.4, 10.8
     - M5, M7
     - 902,500
     - -328.3 ps, -64.9 ns
     - -16.6 ps

Even r4's grid routes 65 ps worse on r7's placement than r5's did on its own (-86 ps, with pin access), so the macro
row's offset or the moved SRAM clock feeds cost some of it. The core M6 straps every 5.4 um cost most of the rest, since
M6 carries the clock tree as well as the horizontal signals over the macro row. The worst path at global route runs
from ``p3_psn`` to ``p4_bank_start`` and has one OAI21x1 driving 24 fF (a 384 ps slew), a net that global routing
took around the crowded area.

The estimate of the study on r7's placement gives, for the same grids: v11 11.5 mV VDD and 17.7 mV VSS, v12 18.6 and
21.7, v14 11.6 and 17.9. Core M5 at 5.4 um buys nothing for the drop once M6 is at 5.4 um, and core M6 at 10.8 um
loses 4 to 7 mV, because the macros' M5 straps reach M7 only through the core's M6. The clock report agrees: the tree is routed on M6 and M7 only. A grid that joins the macros' M5
straps to their M7 straps by stacked vias, with the core back at r4's pitches, is the next candidate; pdngen refused
the first attempt (PDN-0179, a channel beside the region table left without M5).

The ECO stage of ``make signoff`` read sign-off's own extraction of r7 and found setup at -105.3 ps and hold at
-68.5 ps across SS and FF. It buffered 24 ports, and its repair reached -38.1 ps of setup on 43 endpoints
(``p4_bank_start``) and +5.0 ps of hold with 643 hold buffers, by the flow's SDC. Its detailed routing then stopped
with DRT-1231: the D pin of ``descriptor_buffer.entry[6].data[319]_reg``, beside new hold buffers, had lost its access
point under a wire that the round kept. From commit 12eb178 the ECO also routes again every net of a cell within a
row of a changed cell (11,021 nets on r7's round, found in 13 s); a rerun of the round with it was stopped
unfinished, so it has not yet been seen to route. The whole sign-off run was not made, since setup and the clock tree were already known to
miss by far more than one ECO round mends.

r7e: the ECO round and the whole sign-off run
---------------------------------------------

From commit 6d6a22a the ECO clears every signal wire after its incremental global route and routes them all again
along the kept global routes: the nets of the cells beside the changed ones had been routed again in a first rerun
(commit def5727), and detailed routing still stopped with DRT-1231 on the same pin, so a covered access point was not
the cause. r7's folder then ran ``make signoff MACRO_STACK_DEPTH=3 THREADS=6`` at that commit (r7e), from the ECO on;
the earlier stages' inputs were unchanged, so their stamps held. The round repaired, as before, to -38.1 ps of setup
and +5.0 ps of hold (643 hold buffers, 278 cells resized, 24 ports buffered) by the flow's SDC, routed 83,843 nets in
61 minutes at 6 threads with no violation, and the ECO stage took 4,976 s.

The whole sign-off run (66 minutes; verdict FAIL) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - r7e
   * - slack
     - setup -161.7 ps at SS on 233 endpoints (8.6 ns in all) in func, capture, mbist and tap; hold +3.2 ps
   * - electrical
     - slew over 0.32 ns on 16 clock-tree pins at SS, worst 0.358 ns at FF on ``clkbuf_4_10_0_clock_tap_t00_registers_out/A``
   * - ir
     - VSS 2.76% (19.3 mV) at ``clock_macro_7``, VDD passes
   * - drc
     - no marker in the judged rules on 87 of 435 windows; failed only because the pending row was left in
   * - every other check
     - pass, or not applicable (lock: the clean clone has no lock folder beside it)

The worst setup path's launch clock crosses ``clknet_2_2_0_clock_tap_t00_registers_out``, which carries two SRAM
clock buffers moved up the tree besides four tree buffers: 57 fF, and 0.35 ns of slew at the next buffer, whose stage
takes 150 ps. That net's wiring is the same before and after the round (r7's final DEF and r7e's), so the loss comes
from r7's tree, not from the ECO's routing. ``make clock-report`` on r7e: 435.1 ps and 136.4 ps at SS, 360.2 and 121.8
at TT, 323.9 and 119.1 at FF. SLVT share 4.5%, and the scan trace passes.

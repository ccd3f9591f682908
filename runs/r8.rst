r8: 64x64 macros in stacks of two
==================================

Run r8 is ``make`` from a clean checkout of commit 32ac96a, whose only change to the flow of r7 is
``MACRO_STACK_DEPTH = 2``: the nine 64x64 macros stand in four stacks of two and one alone, between y = 54 and 110
um, instead of three stacks of three up to the core's top edge. Its build folder began with r7's synthesis result and
stamp, whose inputs are the same; every later stage ran in r8's folder, at 8 threads. The ECO and the whole sign-off
run (r8e) were made by ``make signoff`` at commit 4470cfc, whose ECO script routes every signal wire again.

Why
---

The power-grid study's estimate put r7's worst VSS drop on the three-high stacks in the row's first 50 um, and an
estimate on this run's placement gave 11.8 mV against 17.7 mV (ir_study, "Macro stacks of two").

.. list-table::
   :header-rows: 1

   * - Figure
     - r7
     - r8
   * - placed setup WNS, TNS (flow SDC, SS)
     - -16.2 ps, -238 ps
     - -1.8 ps, -5.6 ps
   * - clock tree: trunk, latest register at the tree's estimate
     - 2 buffers over 183 um, 350.1 ps
     - 3 buffers over 209 um, 382 ps
   * - after the tree's repair: setup WNS, hold WNS, hold buffers
     - -4.76 ps, +3.11 ps, 7,046
     - -6.05 ps, +3.97 ps, 9,006
   * - global route: extra iterations, wire
     - 12, 917,978 um
     - 7, 895,476 um
   * - setup WNS and TNS at global route, before repair
     - -269.4 ps, -128.6 ns
     - -90.6 ps, -103.0 ns
   * - after repair at global route: setup WNS, TNS; hold WNS
     - -62.3 ps, not recorded; -101.0 ps (RSZ-0064)
     - -26.9 ps, -168 ps; +2.2 ps (692 hold buffers)

Global routing used 35% of M6 and 5% of M7, with no overflow on any layer.

r8e: the ECO round and the whole sign-off run
---------------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at commit 4470cfc took r8's folder on from the routed database. The
pending list that the run read was the one of commit b055f87, copied into the clone beside the run. Sign-off's own
extraction of r8 gave -48.3 ps of setup and -7.1 ps of hold by the flow's SDC. The ECO buffered 24 ports, resized 106
cells and inserted 602 hold buffers, reaching +0.26 ps of setup and +5.0 ps of hold by its own reckoning; it then
routed all 85,000 signal nets again, with no violation left.

The whole sign-off run took 59 minutes and read SIGNOFF FAIL: 24 checks passed, the slack and electrical checks were
open under their pending rows, and the clocks check failed, since its row was added afterwards (r8/signoff_excerpt.txt):

.. list-table::
   :header-rows: 1

   * - Check
     - r7e
     - r8e
   * - setup, worst at SS
     - -161.7 ps, 233 endpoints
     - -8.7 ps, 9 endpoints (29 ps in all); mbist -2.1 ps on 3
   * - hold, worst
     - +3.2 ps
     - +1.2 ps at FF
   * - static IR drop, sustained traffic
     - VDD passes, VSS 2.76% (19.3 mV)
     - VDD 1.54% (10.8 mV), VSS 1.75% (12.3 mV) at 153.7 mW
   * - slew over 0.32 ns
     - 16 clock-tree pins at SS, 6 at TT and FF
     - 25 data pins at SS, worst 0.357 ns; TT and FF pass
   * - clock-pin slew over 60 ps
     - none
     - 15 pins at TT, worst 110.8 ps on ``egress.group[3].skid_data[30]_reg/CLK``
   * - DRC in the judged rules (87 windows)
     - none
     - none
   * - clock report at SS, insertion and skew
     - 435.1 ps, 136.4 ps
     - 379.7 ps, 44.1 ps (TT 305.6 and 40.5, FF 267.9 and 39.9)

The worst setup path runs from a QP match row's valid flag to the read address of window macro 0, whose register file
sits at the row's west end; the worst mbist path leaves the sequence-state macro. ``make ir-bist`` gives 1.50% on VDD
(10.5 mV) and 1.70% on VSS (11.9 mV) at 139.0 mW with the all-macro BIST workload. The SLVT share is 4.6%, the
four-state reset check passes on the RTL and the final netlist, and the scan trace and the flush of all 16 chains pass
on the final netlist (r8/clock_report.txt holds the clock report). The three misses are each within what one more ECO
round could mend; that round was not made.

``r8/path_classes.txt`` gives the worst slack of each path class (register to register, macro pins, ports, scan inputs,
crossings between core_clk and tck) in every mode and corner, from sign-off's timing tables, written by
``r8/path_classes.py``. At SS in func the classes read: macro pins -8.7 ps, registers -0.9 ps, ports +25.9 ps, scan
inputs +208.1 ps and crossings +528.4 ps for setup; at FF, scan inputs +1.2 ps, registers +5.0 ps, macro pins +5.3 ps,
ports +5.8 ps and crossings +61.7 ps for hold.

Clock-tree trial
----------------

r8's tree sets an insertion delay of 355.7 ps at SS already at the tree's own estimate (r8/cts_trials.txt). Its
latest registers are gated: the gates' tap hung behind the three trunk buffers, four tree levels spread it to 135
gates, and each gate drives a second tree. Two trials of the tree script on r8's placement, with no repair, moved the
gates' tap onto the clock root beside the trunk's first buffer (A), and then also set a trunk repeater every 110 um,
so that the 209 um trunk has two buffers (B):

.. list-table::
   :header-rows: 1

   * - Tree
     - SS insertion, skew
     - TT
     - FF
   * - r8
     - 355.7 ps, 25.6 ps
     - 279.0, 20.2
     - 240.1, 18.9
   * - A
     - 338.6, 32.9
     - 262.0, 23.6
     - 223.6, 23.4
   * - B
     - 314.0, 24.1
     - 246.3, 21.1
     - 211.7, 21.8

B became the flow's tree at commit e94f122. A global-route probe (``r7/grid_probe.tcl``, no pin access, no repair,
3 threads; r8/grt_probe.txt) then routed r8's own clock-tree database and the flow's tree stage run with B's settings
on r8's placement (4 threads, 9,277 hold buffers, setup -6.9 ps and hold +4.0 ps after its repair):

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup WNS, TNS (SS)
     - Hold WNS (FF)
   * - r8
     - -90.5 ps, -15.4 ns
     - -13.9 ps
   * - B
     - -119.3 ps, -21.3 ns
     - -54.6 ps

r8's figure matches its route stage's own before repair (-90.6 ps). Under B the worst setup path runs through a
buffer with 96 loads and 280 ps of slew, and the worst hold path is a scan input whose capture clock comes 90 ps after
its launch clock. B's lower insertion delay did not come with better timing at global route, so the default went back
to r8's tree at the next commit, with B kept as ``CTS_GATE_LEVEL = -1`` and ``CTS_TRUNK_STEP = 110``. Only a routed
run can decide between them.

Both of r8's and B's trees move SRAM clock buffers up onto second-level tree nets (10 macros on r8, 11 on B). On r7e
such a net, ``clknet_2_2_0_clock_tap_t00_registers_out``, carried 57 fF with 0.35 ns of slew and set the worst setup
path (record r7); the move-up step adds the wire from a tree buffer to a macro to a net high in the tree.

Routing
-------

The route stage took 5,647 s at 8 threads and ended with no router violation, 727,857 um of wire and 920,210 vias.
``r8/layout.png`` is r8's final database before the ECO (``scripts/layout_picture.py`` on its DEF): the four stacks of
two and the lone 64x64 macro west of the five 256x128 macros.

r8e2: the second ECO round
--------------------------

The second round ran on r8e's layout with the ECO script of commit 129dc8d, started as
``make -o build/kielder_mra/eco/6_final.odb -o build/kielder_mra/eco2/parasitics.done build/kielder_mra/eco2/6_final.gds``
so that the first round, whose script has changed since, was not made again. Its parasitics were the SPEF of r8e's whole
sign-off run, linked into the round's folder, which is sign-off's extraction of the same database.

The round moved two leaf clock buffers to the middle of their registers: the egress skid buffer on the far side of a
request-store macro (112.5 ps of clock slew at SS on its 12 registers) and one QP-entry buffer (66.7 ps). Slew repair
with a 10% margin resized 25 cells and inserted 26 buffers on 56 nets. Setup repair with a 10 ps margin started from
253 endpoints and ended at +2.35 ps by its own reckoning. Hold repair inserted 109 buffers. The 240 new, resized and
moved cells kept a free site on each side, and incremental detailed routing then ran without DRT-1231:

.. code-block:: text

   eco: 2 clock buffers moved
   [INFO RSZ-0038] Inserted 26 buffers in 56 nets.
   [INFO RSZ-0032] Inserted 109 hold buffers.
   eco: 240 cells added, resized or moved
   eco: 362 nets globally routed again
       Completing 100% with 0 violations.

Detailed routing still walks the whole die twice (15 and 13 minutes for the 0th and 1st iterations, 1,485 violations
after the 0th), so the round took 50 minutes against 64 for r8e's full reroute. A round that takes minutes would
need the changed nets routed on their own, with every other net held, which is not built.

The whole sign-off run on this layout was stopped after 66 minutes, before its verdict, when the command that started it
closed its output pipe. Its timing tables and slew reports were complete and were read directly:

.. list-table::
   :header-rows: 1

   * - Figure
     - r8e
     - r8e2
   * - setup at SS, func, scan_capture and tap
     - -8.7 ps on 9 endpoints, into window macro 0's read address
     - -4.3 ps on 3 endpoints, p3_psn[1] to p4_bank_start
   * - setup at SS, mbist
     - -2.1 ps on 3 endpoints
     - -4.3 ps, the same 3 endpoints
   * - hold, worst at FF
     - +1.2 ps
     - -0.86 ps on 1 endpoint, a scan input behind a moved skid register
   * - data slew over 0.32 ns at SS
     - 25 pins, worst 0.357 ns
     - 1 pin, 0.3245 ns (an INVx1 driving ``m_axis_tdata[62]`` over 40 um)
   * - clock-pin slew at TT
     - 110.8 ps on 15 pins
     - none over 55 ps (the project's query on sign-off's TT SPEF)

The hold miss follows from the move: the skid registers now see an earlier clock, and the round's hold repair timed the
moved nets with their old parasitics. The checks that had not finished (clocks, electrical, DRC and the rest) were
not read. A third round on this layout followed (r8e3).

r8e3: the third ECO round
-------------------------

The third round ran on r8e2's layout with the ECO rounds of commit 9922253 onwards (``make -o
build/kielder_mra/eco2/6_final.odb -o build/kielder_mra/eco2/6_final.spef build/kielder_mra/eco3/6_final.gds``),
timed with the finish stage's SPEF of r8e2, which equals sign-off's extraction of that layout but for the date line.
It took seven starts before it ran through; the third was stopped by hand at once, to leave the buffers on the scan
enable nets alone as well:

.. list-table::
   :header-rows: 1

   * - Start
     - ECO script
     - Stopped with
   * - 1
     - setup repair without rebuffering (25f0d8e)
     - RSZ-0074 in setup repair: the global route of ``scan_enable_0_205`` reached 1 of its 24 pins
   * - 2
     - global routes made again before the repairs (f5e55be)
     - the same
   * - 3, 4
     - the scan enable nets, then also their buffers, left alone (e2161a2, f6b382a)
     - RSZ-0074 on ``scan_enable_0_164``
   * - 5
     - no incremental global routing during the repairs (b92fc07)
     - signal 11 in ``grt::GlobalRouter::addDirtyNet`` from a pin swap
   * - 6
     - incremental global routing, every cell on a scan enable net left alone (2a5e319)
     - RSZ-0074 on ``scan_enable_0_164``
   * - 7
     - scan_en held low during setup repair (ffcf6dd)
     - ran through

Holding ``scan_en`` low during setup repair, as sign-off's func and capture modes do, takes the scan enable tree's
paths to the clock gates out of the repair, and with them the two nets whose global routes the router could not
complete. Setup repair then met its 10 ps margin at 14 endpoints with 17 Vt swaps and 3 pin swaps; hold repair
inserted 16 buffers. Detailed routing again walked the die twice (136 violations after the 0th iteration, none after
the 1st) in 24 minutes, and the stage took 46 minutes. The ECO's own count of nets that lost their wires read 0 in
this round, against 362 in the second; the nets split by the 16 hold buffers were routed by the detailed router all
the same, and sign-off's routing check judges the result.

.. code-block:: text

   [INFO RSZ-0094] Found 14 endpoints with setup violations.
       final |       0 |      17 |        0 |      0 |     3 |    +0.0% |   10.518 | ...
   [INFO RSZ-0032] Inserted 16 hold buffers.
   eco: 34 cells added, resized or moved
       Completing 100% with 0 violations.

The whole sign-off run on r8e3 (commit 8788081, from a clone beside the project, so the lock was compared) took 67
minutes and read SIGNOFF FAIL with 28 checks passed and one failed:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 4003 s
           fail rules/Metal_Spacing/M6: 14 in .../routing/violations.txt: clock_split_t0_out and net30028 at 67.582 53.344 um, ...
   SIGNOFF FAIL kielder_mra (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, levels, faults, record

Setup is +5.7 ps at SS in every mode but scan shift, hold +5.0 ps at FF, the worst slew 0.314 ns at SS, the worst
clock pin 49.1 ps at TT, and the static IR drop 1.54% on VDD and 1.75% on VSS at 153.7 mW. The rebuilt check passed
on the views of ``make views-commit`` from this layout. An earlier start of the same run at commit bc6d071 was stopped
after its timing checks, since it still read the pending rows of setup, slew and clock-pin slew, which then had to go.

The 14 markers lie between the clock trunk's wide M6 wires and three signal nets along y = 53 um. Two of the nets
(net30028, net30030) were made by the second round's slew repair, and both rounds after the first routed
incrementally; the router reported no violation, and sign-off holds non-default-rule nets to the LEF's spacing for
their width. r8e's full reroute passed the same check. The project's own checks on r8e3: the clock report fails
(371.8 ps at SS, skew 36.0 ps); SLVT share (4.6%), the scan report and flush, xcheck, ``ir-bist`` (1.50% VDD and
1.70% VSS at 138.9 mW) and the register map pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - r8e
     - r8e3
   * - setup at SS, worst
     - -8.7 ps on 9 endpoints
     - +5.7 ps
   * - hold at FF, worst
     - +1.2 ps
     - +5.0 ps
   * - data slew at SS, worst
     - 0.357 ns on 25 pins over 0.32 ns
     - 0.314 ns
   * - clock-pin slew at TT, worst
     - 110.8 ps on 15 pins over 60 ps
     - 49.1 ps
   * - M6 spacing markers (sign-off routing)
     - 0
     - 14
   * - insertion delay and skew at SS (clock report)
     - 379.7 ps, 44.1 ps
     - 371.8 ps, 36.0 ps

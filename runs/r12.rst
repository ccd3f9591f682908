r12: the head's flow from a clean checkout, with data-only closing rounds
=======================================================================

Run r12 is a clean clone of the project beside the lock's folder, with an empty build folder, taken from synthesis to
sign-off at 12 threads. It was begun at commit 509ccec and went on at later commits as its ECO rounds showed faults in
the ECO script; the stages ran at these commits:

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - Time (s)
   * - synthesis, floorplan, grid, scan, placement, tree, repair and chain reorder, route (``make route``)
     - 509ccec
     - 112, 5, 132, 23, 268 + 202, 133 + 330, 4,473
   * - finish, first ECO round (``make signoff``)
     - e1926b3
     - 138; 3,355, finish 166
   * - second ECO round, first attempt (stopped)
     - e1926b3
     - about 2,400 until stopped in detailed routing
   * - second ECO round, second attempt (stopped)
     - 74738d0, first round held (``make signoff THREADS=12 MAKE="make -o ..." -o ...`` on the first round's stamp,
       databases and GDS targets)
     - about 1,100 until RSZ-0074
   * - second ECO round, third attempt (stopped)
     - 8eeb7c2, first round held as above
     - about 2,600 until stopped in detailed routing
   * - views, sign-off and the own checks on the first round's layout (``make signoff ECO_ROUNDS=1``)
     - 8eeb7c2, first round held as above
     - views about 8 minutes; sign-off still running when this record was written

The stages up to routing repeat r11's figures exactly (r11 had copied rel1's placement): 1,581 hold buffers and 28
lockup latches after the tree, 1,175 leaves, setup -2.62 ps after repair at global route, 881,082 um of global
wire and a detailed route with no violation. Since a stage is redone only when its inputs' content changes, the
first round's databases were held with ``-o`` once the ECO variables' defaults changed. The first round is that of
commit e1926b3: its skew goal was 70 ps (it read 99.4 ps, so either goal takes its clock steps), it routed
incrementally where the head routes every signal net again, and its script lacks the restart on RSZ-0074, which did
not arise in it.

First ECO round
---------------

On the routed layout the round read 344.2 ps of late clock insertion and 99.4 ps of skew at SS (registers and macro
clock pins), over the 70 ps goal, and took every clock step: two clock buffers moved, four reach buffers, two late
leaves grown to BUFx12f, eleven early leaves delayed and two SRAM clock buffers moved up a level, and 24 ports
buffered (``r12/eco_round1.txt``). Setup repair with SLVT allowed changed 139 cells (132 threshold-voltage swaps, 7
upsized) and ended at +7.2 ps against its 10 ps margin on the flow SDC with ``scan_en`` held low; hold repair inserted
89 buffers. Incremental routing stopped once with DRT-1231 on ``lookup_pipeline.p2_row[4]_reg/SI`` (as r11's first
round did), cleared 171 nets around it and routed again with pin access; it then ran all 64 iterations and left 112
violations of its own (shorts, spacing and end-of-line on M2 to M6), which is most of the round's 56 minutes.

Second ECO round
----------------

First attempt (commit e1926b3). The round read 332.7 ps and 70.4 ps, 0.4 ps over the 70 ps skew goal, and took clock
steps again: nine early leaves delayed. Its 105 changed and 16 swapped cells cost 106 nets their wires (783 nets to
route). Incremental detailed routing stalled: 5,939 violations after the first iteration, then 3,034, 2,751, 2,684
and 2,615 (shorts on every layer from M2 to M7, 387 on M2), at about 8 minutes an iteration. The run was stopped. Its
log was overwritten by the next attempt; the figures above were read from it before that.

The defaults then changed (commit 74738d0): two rounds, a late skew goal of 75 ps (about 71 ps in the clock report's
terms, against the 80 ps limit) and ``ECO_ROUTE = full``, the mode of rounds r8e and r9e.

Second attempt (commit 74738d0). The round read the same 332.7 ps and 70.4 ps and left the clock steps out. Setup
repair found 23 endpoints within its margin and stopped after 24 iterations with RSZ-0074 on ``net17226``
(``place17226/Y``; its global route reached 1 of 7 loads), a net whose cells the first round had not changed. Commit
8eeb7c2 starts such a round again in a new session with the net's wires and guides removed.

Third attempt (commit 8eeb7c2). Setup repair stopped again on ``net17226``; the round started itself again with the
net unwired (``ECO_UNWIRE_NETS``), and the new session left the clock steps out as before, repaired setup with 16
threshold-voltage swaps to +10.2 ps against the 10 ps margin, and inserted 93 hold buffers (worst +5.0 ps). 98 cells
were added, resized or moved and 16 swapped; every one of the 74,696 signal nets was routed again. That routing
stalled as well: 27,709 violations after the first iteration, then 4,498, 2,805, 1,641 and 1,570 (shorts, spacing and
end-of-line keep-out on M2 to M5), where the route stage's detailed routing of the same nets had 233, 98 and 22 after
its fourth to sixth iterations and none at the end. At about six minutes an iteration it would not have ended within
the session, and the run was stopped (``r12/eco_round2.txt``). Its cause is not found. Both stalled attempts had the
first round's 112 router violations on their input; 67 of them lie within 20 um of the west edge, where the
``s_axis_tdata`` pins and each input's hold buffers stand (28 name an ``s_axis_tdata`` net). Where the second round's
violations and its 93 hold buffers lie was not read.

Trial round on r11's layout
---------------------------

Before the release rounds, a fourth round on r11's third-round layout (``eco.tcl`` of the working tree, run by hand
at 3 threads beside r12's routing, not through make) tested the data-only gate. It read 330.3 ps and 65.6 ps and left
the clock steps out. Its setup repair stopped with RSZ-0074 on ``net14193``, onto which r11's third round had cloned four
buffers, in every variant of the session tried: as it stood; with the stored guides cleared and ``global_route``
called (a separate session showed that it routes no net where every net has wires); with the repair run again after
the stop with the net and its driver, then all its cells, set dont_touch, also after the extraction was read again;
with those cells set dont_touch before the first repair; with a load pin disconnected and connected again; and with
changed nets estimated from placement, which ended in GRT-0703 instead. On a copy of the layout with the net's wires and guides removed, setup repair
reached +10.4 ps against the 10 ps margin with 26 cells changed (25 swapped to SLVT) and hold repair inserted 69
buffers (``r12/trial_r11_round4.txt``). Its incremental detailed routing stalled at 324 to 385 violations after eight
iterations, and the trial was stopped there, unsigned.

Sign-off on the first round's layout
------------------------------------

With the second round out of reach, ``make signoff ECO_ROUNDS=1`` (first round held) ran the views, the whole
sign-off run and the own checks on the first round's layout, the first whole sign-off reading of the new tree. When
this record was written:

- the project's clock report passes in every mode and corner: 310.1 ps of insertion delay and 65.3 ps of skew at SS,
  253.3 and 58.6 at TT, 224.4 and 56.1 at FF, SRAM clock pins counted (``r12/clock_report.txt``); the latest sink is
  ``descriptor_buffer.p0_data[379]`` and the SRAMs lie between 251.5 and 306.2 ps at SS;
- the SLVT share is 2.7% of 76,260 cells, the scan report traces 16 chains of 953 or 954 flops with 28 lockup
  latches, the scan flush shifts 1,034 bits through each chain, and xcheck passes on the final netlist
  (``r12/own_checks.txt``);
- sign-off passes lock, size, structure, design and placement, and fails ``rebuilt``: the committed views are rel1's,
  and every Liberty view differs from this layout's (for example the clock-to-output arcs at SS, 314.6 ps against
  232.2 ps), as expected of a new tree until its views are committed;
- sign-off also passes lvs, equiv, grid, coverage, bench and rtl;
- its timing tables, read before the timing verdict (func at FF not yet written), miss setup at SS by 2.6 ps on the
  path that r11's third round missed by 1.6 ps (``descriptor_buffer.head_select[8]`` to ``m_axis_tdata[357]``, in
  func, scan_capture, mbist and tap) and hold at FF by 5.7 ps from ``s_axis_tdata[352]`` to
  ``descriptor_buffer.p0_data[352]`` (scan_shift, scan_capture, mbist, tap); the first round's own session had left
  +7.2 ps of setup and +5.1 ps of hold. These are the misses that the data-only second round is there to repair;
- by 18:38 the run had also passed crossings, drc, macros, gatesim, mutants, power, parasitics, electrical (slew
  included) and corners, and failed slack on 9 of 102 items: setup at SS in func, scan_capture, mbist and tap (4
  endpoints, -2.6 ps worst) and hold at FF in all five modes (21 endpoints, -5.7 ps worst, 54 ps in all)
  (``r12/signoff_partial.txt``); clocks, routing, IR and the rest, ``ir-bist`` and ``register-map`` had not ended.
  Later, ``ir-bist`` passed power and IR with the BIST workload (133.6 mW) and ``register-map`` passed. The session
  then ended, which stopped the sign-off run after slack, so its clocks, routing, antenna, IR and project checks
  never ended and it gave no verdict.

``r12/layout.png`` is the first round's layout (``scripts/layout_picture.py`` on its DEF).

Not checked
-----------

The second round has no routed layout. The first round's timing at sign-off, its routing and DRC, and the checks
listed above as not ended were not read for this record. The first round carries the clock steps that r11's third
round showed to leave a few ps of setup and hold misses; a data-only round on it could not be routed in this run. The
first round ran at commit e1926b3, not at the head, and the run used a command-line ``ECO_ROUNDS=1`` and held files,
so it is not the single ``make signoff`` from a clean checkout that closes the insertion-delay item.

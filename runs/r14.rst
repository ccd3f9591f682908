r14: the slow clock leaf cut in two, and the sign-off record renewed
==================================================================

Run r14 is run r13's clone and build folder (``make signoff`` from a clean clone beside the project, r13.rst) taken on
by ``make signoff`` at 12 threads after commit 00d34f9 changed the ECO script. Since only ``flow/scripts/eco.tcl`` and
the ECO variables changed, make kept every stage up to the route stage's finish, whose inputs were unchanged, and ran
both ECO rounds, the views and sign-off again. The first whole sign-off run was made with ``--record``; a second whole
``make signoff``, after the views and the record of that layout were committed (commit 80c076a), gives the verdict.

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - Time (s)
   * - synthesis to the route stage's finish (kept from r13)
     - 512df41
     - as r13
   * - first ECO round, second ECO round, views, sign-off with ``--record`` and the own checks
     - 00d34f9
     - 3,479 and finish 163; 2,454 and finish 111; views about 5 minutes; sign-off 4,315 s
   * - ``make signoff`` again: views (kept), sign-off and the own checks
     - 80c076a
     - views kept (stamps unchanged); sign-off 4,681 s, beside a CI run in another clone

Cause
-----

Run r13 failed sign-off's clock-pin slew at TT on one leaf net, ``clknet_leaf_9_clock_tap_t_registers_out``: 84.9 ps
against 60 ps. A session by hand on r13's final layout (``r13/leaf_slew.txt`` and the probe below) showed a BUFx8 at
(23.2, 71.3) um between two groups of registers, 15 at x = 2.6 to 22 um and 15 at x = 35 to 41 um, 38 um apart,
driving 17.6 fF of routed wire and 13 to 16 fF of clock pins. The buffer's own output read 52.8 ps at SS; the rest of
the 92.2 ps at SS came from the wire. The buffer stood 2.3 um from its registers' middle and no register was more
than 40 um from it, so neither of the ECO's slew steps (move the buffer, or give far registers a reach buffer) applied.

A second leaf, ``clknet_leaf_29``, read 58.1 ps at TT on r13's final layout (67.5 ps at SS): within the limit, by
1.9 ps.

Fix
---

Commit d678b4a (with 00d34f9, which finds the new buffer by its loads, since ``insert_buffer`` adds a suffix to the
name it is given): an ECO round cuts a leaf over ``ECO_CLOCK_SPLIT_PS`` (63 ps at the worst corner) whose registers
span more than ``ECO_CLOCK_SPLIT_UM`` (20 um) at the median along the longer side of their box. A copy of the leaf
buffer, fed from the leaf buffer's own input so that it stands beside it in the tree, drives the farther half from
that half's middle, and the leaf buffer moves to the middle of the half that it keeps. Leaves that the move or reach
steps change are left to them. On r13's slow leaves the TT slew was 0.86 to 0.92 of the SS slew, so 63 ps at SS is
about 55 to 58 ps at TT.

Results
-------

The first round cut both leaves (``r14/eco_round1.txt``); the second round cut none.

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r14
   * - ``clknet_leaf_9``: registers, worst clock pin at TT
     - 30, 84.9 ps
     - 15 and 15 (the copy ``clock_half_0``), 27.1 ps
   * - ``clknet_leaf_29``: registers, worst clock pin at TT
     - 30, 58.1 ps
     - 15 and 15 (``clock_half_1``), 20.3 ps on the copy's half
   * - worst clock pin at TT (sign-off ``clock_slew_ps``)
     - 84.9 ps
     - 50.5 ps
   * - first round: setup resized, hold buffers, nets to route
     - 260, 210, 991
     - 290, 226, 1,089
   * - first round's detailed routing, violations after each iteration
     - 23,299, 2,202, 1,217, 29, 2, 2, 0
     - 23,107, 2,268, 1,228, 34, 7, 7, 0
   * - second round: entry setup and hold (flow SDC, SS and FF), cells changed
     - +1.6, +4.5 ps, 9
     - -6.3, +3.75 ps, 12
   * - sign-off setup at SS, hold at FF
     - +4.0 ps, +4.1 ps
     - +10.8 ps, +5.2 ps
   * - cells in the final netlist, cell area
     - 75,367, 11,697 um2
     - 75,388, 11,698 um2

The cut at the median is not the cut at the widest gap: leaf 9's west half took two of the east group's registers, so
its registers still span 3 to 35 um; at 15 registers it reads 27.1 ps at TT (``r14/leaf_slew.txt``). Of the 17 leaves
that still read over 50 ps at SS, the worst reads 50.5 ps at TT (``clknet_leaf_149``, a leaf of 30 registers within
31 um by 27 um, with its buffer at their middle).

Sign-off
--------

The first whole run, with ``--record`` and r13's views still committed, read SIGNOFF FAIL with 27 checks passed
(``r14/signoff_record_run.txt``): ``clocks`` and ``record`` failed only because their pending rows listed misses that no
longer fail, and ``rebuilt`` because the committed views were r13's. It wrote runs/signoff.csv. Commit 80c076a removed
both pending rows and committed r14's views.

The second whole run, ``make signoff`` at commit 80c076a (``r14/signoff.txt``), read **SIGNOFF PASS**: 30 checks
passed, and frozen, antenna, levels and faults had nothing to judge. Its figures equal the first run's:

- ``slack``: setup +10.8 ps at SS from the sequence macro's read data to
  ``lookup_pipeline.u_request_window.newest_start[14]`` (through a typical-only SRAM view, so an estimate), +11.1 ps
  on register paths; hold +5.2 ps at FF into the sequence macro's write data, +5.5 ps on register paths and at the
  input ports (``r14/worst_paths.txt``, from ``runs/r8/path_classes.py``).
- ``clocks``: clock-pin slew 50.5 ps at TT, worst at ``qp_match.level1[5].node.valid[1]_reg/CLK``; none of 15,466
  pins over.
- ``electrical``: slew 0.295 ns at SS; ``ir``: 1.53% on VDD and 1.78% on VSS at 147.4 mW; ``routing``: no violation,
  short or open; ``rebuilt``: the committed views equal the package; ``record``: 18 figures within 2% of
  runs/signoff.csv.

The project's checks all pass (``r14/clock_and_own_checks.txt``): the clock report (303.7 ps of insertion delay and
57.7 ps of skew at SS, 244.9 and 50.1 at TT, 216.3 and 48.1 at FF, in every mode), the SLVT share (2.9% of 75,388
cells), the scan report (16 chains of 953 or 954 flops, 13 lockup latches), the scan flush, xcheck, ``ir-bist`` (1.48%
and 1.68% at 133.1 mW) and the register map. ``r14/layout.png`` is the final layout (``scripts/layout_picture.py`` on
its DEF).

Incremental routing of an ECO round
-----------------------------------

Beside r14's first round, a trial round by hand ran the same ECO script with ``ECO_ROUTE = incremental`` on r13's
final layout at 3 threads (``r14/eco_incremental_trial.txt``). It cut the same two leaves, resized 10 cells and
inserted 19 hold buffers, so 67 nets were left to route, with pin access on every cell since three changed cells had no
placed twin. Pin access took 13 minutes; detailed routing then went from 210 violations to 10, 4 and 0 in three more
iterations, 29 minutes after it began, and the session 50 minutes at 3 threads. r12's incremental attempts had stalled at
1,570 to 2,615 violations. ``ECO_ROUTE`` stays ``full`` in the flow until a whole run has been made with incremental
rounds.

Not checked
-----------

Stages up to the route stage were not run again; they are r13's, from a clean clone, so r14 as a whole is not one
``make signoff`` from an empty build folder. No release run (``--release``) was made of r14. The trial's layout was not
finished or signed off. The cut at the widest gap was not tried.

r15: one make signoff with the release bars from an empty build folder
=======================================================================

Run r15 is ``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` in a clean clone of commit d931ba6 beside the lock's
folder, with its build folder empty at the start. No earlier single ``make signoff`` had been made from an empty build
folder at the head: r14 kept r13's stages up to the route stage's finish. The run took 4 h 36 min. The layout is r14's (the flow and RTL are the same), so r15 adds no figure of its own; it shows that
make rebuilds that layout and its sign-off from committed files in one run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan, power grid, scan insertion
     - 132, 5, 131, 20
   * - global placement, detailed placement and repair
     - 266, 208
   * - tree, tree repair and chain reorder
     - 146, 415
   * - route, finish
     - 3,952, 165
   * - first ECO round, finish
     - 3,145, 163
   * - second ECO round, finish
     - 2,601, 177
   * - views
     - about 300
   * - sign-off and the own checks beside it
     - about 4,215

Reproduction
------------

The synthesized netlist and the databases of the floorplan, power grid, scan insertion, global placement, tree and
tree repair (``1_synth.v``, ``2_*.odb``, ``3_1_gpl.odb``, ``4_1_tree.odb``, ``4_cts.odb``) equal those of r13's
build folder, which r14 took on, byte for byte. The detailed placement, route and finish databases differ in their bytes;
the cause was not looked into. Their written views agree: the route stage's ``6_final.def``, ``6_final.v`` and SPEF
(without its date line) equal r13's, and both ECO rounds' netlists, DEFs and SPEFs equal r14's. The layout picture of
r14 (``runs/r14/layout.png``) is therefore r15's as well.

Verdict
-------

Sign-off reads SIGNOFF PASS with the release bars (``r15/signoff.txt``): 30 checks passed; frozen, antenna, levels
and faults not applicable; lock 2 of 2, rebuilt 4 of 4, record 18 of 18. The package's MANIFEST names commit d931ba6,
not dirty, run unnamed. Every own check passed (``r15/clock_and_own_checks.txt``), and the figures repeat r14's:

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
   * - setup at SS, sign-off
     - +10.8 ps (a macro read into ``newest_start``), +11.1 ps on register paths
   * - hold at FF, sign-off
     - +5.2 ps
   * - insertion and skew (clock report)
     - 303.7 and 57.7 ps at SS, 244.9 and 50.1 at TT, 216.3 and 48.1 at FF
   * - SLVT share
     - 2.9% of 75,388 cells
   * - scan
     - 16 chains of 953 or 954 flops, 13 lockup latches
   * - IR drop with the BIST workload (``make ir-bist``)
     - passed at 133.13 mW
   * - power, routed wire, cell area
     - 147.42 mW, 709,540 um, 11,698 um2

Not checked: why the detailed placement and later databases differ in bytes while their written views are equal.

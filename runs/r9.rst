r9: scan chains ordered on the tree, the collars' compare, fixed outline
========================================================================

Run r9 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone of commit ca3ceae, beside the project,
in a build folder of its own. Against r8 it carries the chain reorder after the clock tree (runs/r9_scan.rst), the BIST
collars' compare through two reductions (design review T1), the reset, scan and TAP pins within 40 um of the die's
corner (T6), and the outline held at 507 rows. Its tree is r8's: the tree trials (runs/r9_tree.rst) found no variant
that won at global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - r8
     - r9
   * - placed setup WNS, TNS (flow SDC, SS)
     - -1.8 ps, -5.6 ps
     - -8.9 ps, -430 ps
   * - lockup latches, hold buffers after the tree
     - 4, 9,006
     - 52, 1,715
   * - after the tree's repair: setup WNS, TNS; hold WNS
     - -6.05 ps, -165 ps; +3.97 ps
     - -16.3 ps, -2,605 ps; +4.99 ps
   * - global route: extra iterations, wire
     - 7, 895,476 um
     - 7, 915,480 um
   * - setup WNS at global route, before repair
     - -90.6 ps
     - -198.7 ps
   * - after repair at global route: setup WNS; hold WNS, hold buffers
     - -26.9 ps; +2.2 ps, 692
     - -4.9 ps; +5.2 ps, 44

The reorder took the tree stage's hold buffers from 9,006 to 1,715 and the global-route stage's from 692 to 44. Setup
after the tree is worse than r8's, with a different synthesis result and placement (placed -8.9 ps against -1.8 ps),
but after repair at global route it is 22 ps better. Global routing had no overflow.

Detailed routing took 98 minutes (5,880 s for the stage) and left 747,872 um of wire. On the finished database, timed
with its own extraction, the SS corner alone and the func SDC, setup is -32.0 ps (TNS -219 ps), and 40 pins exceed the
0.32 ns slew limit, most of them inverters on output ports. The make was stopped at the start of the first ECO round,
so that the second and third rounds on r8 had the machine; the ECO rounds and the sign-off run follow in a later
session from the finished database in the run's build folder. Head has since merged the tree options and changed the ECO
script, so a make at head would start again from the tree stage; taking r9 on needs make's ``-o`` on its routed
database, or the commit of the run.

The P1 row path
---------------

r8e's worst setup path, from ``qp_match.level1[9].node.valid[1]_reg`` to window macro 0's read address, is not
changed in r9's RTL. There is no row register to copy: the 64 QP hits are registered at the end of P0, and the
lowest-hit pick, the one BIST multiplexer and the buffers to the nine 64x64 macros all lie in P1. A registered row, or
the multiplexer ahead of a register, needs either the pick in P0, whose path into the match register had 3.3 ps of
slack on r8e, or the macro read one cycle later, which takes the latency from 11 to the limit of 12. Copies of the
pick for each macro stack do not survive synthesis, which merges equal flops and multiplexers even with a keep
attribute. Taking the QP table's write enables off the match register (a register of the index instead) changed the
match register's largest load from 12.96 fF to 14.04 fF at placement and gave no measurable gain, so it was not taken.

Power-grid study after r4
=========================

Run r4's sign-off gave a static drop of 9.57% on VDD and 12.0% on VSS at 152.7 mW, against 2.4%. Before the next run
the grid was rebuilt on r4e's routed database and solved for each candidate, so that each idea was judged in minutes
rather than in a full run. ``ir_study/estimate.tcl`` does this with OpenROAD's ``analyze_power_grid``: it rebuilds the
grid as one of the variants of ``ir_study/grids.tcl``, loads the instance power of sign-off's run on r4e (its
``power/instances.tsv``, plus 5 mW for each 256x128 and 2 mW for each 64x64, as sign-off adds them), sets the kit's
sheet and cut resistances, and feeds each net at its bump pads. ``ir_study/drop_map.py`` turns the voltage file into
a map of 20 um squares. It is an estimate for choosing a grid, not a sign-off figure: it reads no Liberty, and the
signal wires stay where r4e routed them. On r4's own grid with one feed square a strap it gave 66.1 mV on VDD,
where sign-off gave 67.0 mV.

Cause
-----

Sign-off counts 111 mW for the SRAMs, and a 64x64 register file draws about 11 mA on 8 by 28 um. In r4's grid that
current left each macro through a few M6 straps to the nearest core M7 strap, which lay up to 10 um away, and the
channels between the SRAMs had no strap pair of their own. The worst drop sat on the register files and on the cells
in the channel between store banks 1 and 2.

Results
-------

Worst drop in mV, with the pads fed along the whole strap under them unless marked. ``ir_study/grids.tcl`` defines
each variant by what it changes in r4's grid.

.. list-table::
   :header-rows: 1

   * - Grid
     - Change
     - VDD
     - VSS
   * - r4
     - as built, one feed square a strap
     - 66.1
     - not run
   * - r4
     - as built
     - 60.5
     - not run
   * - v0
     - core M7 every 10.8 um, 2 um M8 and M9 straps 0.7 um apart
     - 26.0
     - not run
   * - v1
     - M6 and M7 straps in each macro's grid, joined to M8
     - 30.2
     - 50.8
   * - v2
     - v0 and v1
     - 32.6
     - 31.2
   * - v3
     - v2 with core M5 and M6 every 5.4 um
     - 10.3
     - 24.3
   * - v5
     - v3 with core M7 every 5.4 um
     - 10.1
     - 23.3
   * - v6
     - v3 with M8 and M9 straps 1 um apart, as the deck's M8.S.8 and M9.S.8 require for 2 um straps
     - 10.6
     - 26.0
   * - v8
     - v6 with wider macro straps (0.576 um M6, 0.608 um M7 every 2.88 um)
     - 9.9
     - 25.1
   * - v6
     - macros moved 5.4 um east
     - 10.7
     - 20.8
   * - v6
     - run r6's placement, with the macro row 10.8 um further east (139.7 mW of r4e's power matched by name)
     - 10.4
     - 16.7
   * - v11
     - r6's placement, v6 without the macro grids' M6 straps
     - 11.5
     - 17.7
   * - v10
     - r6's placement, v6 without the macro grids' M6 and M7 straps
     - 13.1
     - 20.2

The v2 to v3 step cleared the channel between store banks 1 and 2. For VSS the worst drop then lay across the west
register files, 30 to 40 um from the nearest VSS bump. With v6 and the resistance of M8, M9 and V8 cut to a tenth, the
VSS figure fell from 26.0 to 7.7 mV; with M5 to M7 and V4 to V7 cut to a tenth it fell to 18.4 mV, and with M1 to M4
and V1 to V3 to 22.5 mV. Most of the remaining drop is in the M8 and M9 mesh, whose straps are already the widest the
deck allows, so the load was moved to the bumps instead: the macro row now starts 10.8 um into the core.

v6 went into the flow, with the macro row offset, in run r6. Its macro M6 straps then crowded global routing over the
macro row (see r6), so v11 replaced it from run r7 on. v8's gain did not justify more blockage over the macros, and
v5's did not justify a second M7 strap pair.

Macro stacks of two
-------------------

With r7's grid (v11) and placement, and the instance power of sign-off's own run on r7 (its ``power/instances.tsv``),
the estimate gives 11.6 mV on VDD and 17.7 mV on VSS, where sign-off gave 11.5 and 19.3 mV on the same layout: the
estimate reads VSS about 1.6 mV low. The worst VSS squares all lay on the three-high stacks of 64x64 macros in the
row's first 50 um, up to y = 138 um, while the VSS bumps stand in rows at y = 50 and 100 um.

The flow was then run to placement with ``MACRO_STACK_DEPTH = 2`` (the placement of run r8): the nine 64x64 macros
stand in four stacks of two and one alone, from x = 25 to 116 um and y = 54 to 110 um. Estimated on that placement
with r7's power:

.. list-table::
   :header-rows: 1

   * - Grid
     - Placement
     - VDD
     - VSS
   * - v11
     - r7 (stacks of three)
     - 11.6
     - 17.7
   * - v11
     - r8 (stacks of two)
     - 10.7
     - 11.8
   * - v12
     - r8 (stacks of two)
     - 17.9
     - 18.4

Stacks of two cut the VSS estimate by 5.9 mV, which leaves about 3 mV of margin under the limit of 16.8 mV once the
estimate's offset is added. Core M6 at 10.8 um (v12) still costs 6 to 7 mV, so v11 stays. Placed setup also improved,
from -16.2 ps WNS and -238 ps TNS to -1.8 ps and -5.6 ps (flow SDC, SS), so stacks of two became the flow's default
from commit 32ac96a. Sign-off on the routed layout after its ECO (r8e) gave 10.8 mV on VDD and 12.3 mV on VSS, 1.54%
and 1.75%. Each figure is one run of ``ir_study/estimate.tcl`` (``ESTIMATE_GRID`` none, the database's own
grid v11, or v12; ``ESTIMATE_FEED`` pad; 2 threads) on the placed database, and the maps in ``ir_study/maps/`` are
``ir_study/drop_map.py``'s output for each, north row first.

Not settled
-----------

- Grid v9 gives VSS twice the M8 straps of VDD (a first try did the same on M9 as well). Both left VDD's M4 bars on
  the register files unconnected (PSM-0069), and v9 gave 32.2 mV on VSS, worse than v6. The cause was not found.
- A 2.4 um strap on M8 or M9 is refused by pdngen (PDN-0107, 2 um at most).
- Shifts of 10.8 and 16.2 um were not estimated: removing the cells under the moved macros left pdngen unable to
  repair its channels (PDN-0179). The 10.8 um figure above is from r6's own placement.

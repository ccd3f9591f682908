r6: new power grid and macro row offset, stopped at global route
================================================================

Run r6 started from a clean checkout with ``make signoff``, with the grid that the power-grid study chose (v6: macro
grids with M6 and M7 straps, core M5 and M6 every 5.4 um, M7 every 10.8 um, 2 um M8 and M9 straps), the macro row
10.8 um into the core, and the SRAM clock feed moved up the tree where a macro ran later than the latest register.

The clock tree came out as planned. Every SRAM buffer whose pin arrived later than the latest register (350.1 ps
before routing) moved up one level, 11 of 14. Global routing then needed 38 extra iterations and 18 minutes to clear
its overflow, where r5 needed 5 iterations and 1.5 minutes, and its wire was 15% longer. Setup at global route
opened at -371 ps, and repair had only reached -163 ps after 1,375 iterations, so the run was stopped there.

.. list-table::
   :header-rows: 1

   * - Figure
     - r5
     - r6
   * - setup WNS and TNS after placement (flow SDC, SS)
     - -7.4 ps, -73.7 ps
     - -16.2 ps, -238.5 ps
   * - setup WNS and TNS after the tree
     - -1.96 ps, -13.4 ps
     - -4.76 ps, -6.44 ps
   * - hold WNS after the tree, hold buffers
     - +3.95 ps, 6,944
     - +3.11 ps, 7,046
   * - global route: extra iterations, time, wire
     - 5, 1.5 min, 857,789 um
     - 38, 18 min, 984,205 um
   * - global route resources on M5, M6 and M7
     - 892,627, 792,984, 797,538
     - 871,999, 721,049, 718,158
   * - setup at global route before repair
     - -86.0 ps, -94.1 ns
     - -370.7 ps, -148.5 ns
   * - static drop estimated on the placement (ir_study)
     - not estimated
     - 10.4 mV VDD, 16.7 mV VSS

Over the macro row M2 and M4 are blocked and M8 carries power, so M6 is the only horizontal layer that signals can
use there. The macro grids' M6 pairs every 2.16 um took about a third of it, and the horizontal wires that crossed
the row detoured. The worst paths at global route were the window loop's (``newest_start``, ``p4_bank_start``),
whose logic sits beside the register files. From run r7 on the macro grids have no M6 straps. On r6's placement the
estimate then gives 11.5 mV on VDD and 17.7 mV on VSS.

No congestion map was written, since the final overflow was zero, so the detour was not located directly.

r9f2: the whole sign-off run on r9's second ECO round
=====================================================

Run r9f2 is the layout of r9 after the two ECO rounds of commit c7e37ba (record r9f). Its closing run is ``make
signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 17fe892 beside the project, with the build folder of r9f
and the tracked files' dates set to their last commits. Every stage, the package and the rebuilt check were taken
over by content, so this run judged the committed views' layout. The sign-off run took 4,804 s, with the own checks
beside it.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL kielder_mra (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, levels, faults, record
   fail slew/func/SS: 1 pins over; worst _083063_/B 0.3224 ns (at most 0.32)
   fail slew/func/TT: 65.877 ps (at most 60), jtag_tap.done_sync.stage2[0]_reg/CLK; 1 of 15505 pins over

Both fail lines repeat in the other four modes. Every other check passes, among them slack in all five modes at SS, TT
and FF (setup +9.7 ps, hold +4.9 ps), routing (no marker beside the clock trunk, where r8e3 had 14), DRC on its
sampled windows, LVS as far as the kit allows, IR drop, gatesim on the final netlist (BIST in 10,797 core cycles
through the TAP) and the 16-figure record, which was written to runs/signoff.csv and not compared.
``r9f2/signoff_verdict.txt`` holds the check lines, and ``r9f2/path_classes.txt`` the worst path of each class at each
mode and corner (made by ``r8/path_classes.py``).

.. list-table::
   :header-rows: 1

   * - Figure
     - r8e3
     - r9f2
   * - setup WNS (all modes and corners)
     - +5.7 ps
     - +9.7 ps, into window macro 2's read address from the P1 row select
   * - hold WNS
     - +5.0 ps
     - +4.9 ps
   * - data slew, SS
     - 0.314 ns
     - 0.3224 ns at ``_083063_/B`` (fails)
   * - clock-pin slew, TT
     - 49.1 ps
     - 65.9 ps at ``jtag_tap.done_sync.stage2[0]_reg/CLK`` (fails)
   * - routing markers
     - 14 (M6, beside the trunk)
     - 0
   * - IR drop, sustained traffic (VDD, VSS)
     - 1.54%, 1.75%
     - 1.54%, 1.75%
   * - IR drop, BIST workload (``make ir-bist``)
     - 1.50%, 1.70%
     - 1.50%, 1.70% at 138.9 mW
   * - insertion delay, skew at SS (clock report)
     - 371.8 ps, 36.0 ps
     - 391.4 ps, 60.7 ps
   * - power, sustained traffic
     - 153.7 mW
     - 153.6 mW

Own checks
----------

``r9f2/own_checks.txt`` holds the verdict of each: the clock report fails on insertion delay at SS only (391.4 ps;
TT 314.4 ps, FF 274.3 ps; skew at most 60.7 ps), and SLVT share (5.1%), the scan report (16 chains of 953 or 954 flops,
52 lockup latches), scan flush (1,034 bits a chain), xcheck on the RTL and then on the final netlist, the register map
and ir-bist pass.

Causes of the two misses
------------------------

Both misses lie on one pin each.

- Data slew. ``_083062_`` (INVx1) drives the B pin of ``_083063_`` (AOI21x1) 34 um away, over 18.9 fF of routed
  wire; the net's extraction is the same in r9, r9f and r9f2. Once the extraction is read, ``repair_design`` weighs
  its fixes on wire-load models (EST-0027): run on r9f2's database as the ECO round runs it, it found 33 slew
  violations and changed no cell. The extraction puts 30 drivers over 0.288 ns (the limit less the 10% margin), 29
  of them INVx1. The placement estimate of the same net gives 0.115 ns.
- Clock-pin slew at TT. The TAP's done synchronizer, second stage, sits 70 um from the other eleven registers of its
  ``tck`` leaf net (``clknet_4_2__leaf_tap_tck``), beside its first stage, which also lies more than 40 um from the
  buffer of its own ``tck`` leaf. The first ECO round moved the leaf buffer to the middle of its registers (81.0 ps
  at SS before), which cannot serve one register so far from the rest. Only TT is judged for clock-pin slew; the pin
  reads 70.9 ps at SS.

Fixes
-----

Commits 77c4c2d, c98da80, 9382fe5 and 4454bc0 change the ECO rounds at these causes (3841c26 only a comment), and run
r9g makes both rounds again on r9's finished database:

- after setup repair, each round judges slew on its extraction and gives every driver over ``ECO_SLEW_LIMIT_PS`` (320)
  less ``ECO_SLEW_MARGIN`` the next larger cell of its threshold voltage, in up to three passes. On r9f2's database
  this resized 29 inverters in 16 s and brought ``_083063_/B`` to 0.177 ns; one driver, a scan flop, has no larger
  cell that the flow may use (0.2915 ns, under the limit), and since 9382fe5 such a driver gets a BUFx6f beside it
  that drives its net, once (4454bc0). Setup with ``scan_mode`` and ``scan_en`` held low read +9.7 ps at SS after
  it, against -88.9 ps under the flow SDC, which leaves ``scan_mode`` free;
- on a leaf clock net whose slew is over ``ECO_CLOCK_SLEW_PS``, each register farther than ``ECO_CLOCK_REACH_UM``
  (40 um) from the leaf buffer gets a BUFx4f halfway to it. On r9f2's database this took both synchronizer stages,
  each on a buffer of its own, at 37.7 ps and 36.0 ps of slew at SS on placement parasitics.

Release run
-----------

A release run, ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 17fe892 beside the project with an
empty build folder, was started beside this sign-off run and stopped once its route stage had ended, because r9f2's
two misses had made the ECO rounds at that commit out of date. The content stamps of every stage it made equal r9's,
the last of them holding the SHA-256 of the routed database, so synthesis, floorplan, power grid, scan insertion,
placement, the clock tree and routing repeated r9's databases byte for byte at 8 threads. Its route stage took
6,384 s, with other runs on the machine.

Not checked
-----------

The fixes were tried on r9f2's database in a session without routing; their routed result is r9g's. The sign-off
run's figures above are r9f2's, not the final layout's.

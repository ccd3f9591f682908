rel1: the release run
=====================

Run rel1 is release 1.0's run: ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit 8fd2dd0 that stands
beside the lock's folder, with its build folder a link to an empty folder, at the flow's 8 threads. It started at 23:25
and built every stage from the committed files, then the hand-off package, then the whole sign-off run with the release
bars and the project's own checks beside it.

Stages
------

Every stage gave r9g2's database again. Synthesis, floorplan, power grid, scan, placement, the tree, routing, the
finish stage and both ECO rounds wrote files equal byte for byte to those of r9 and r9g (1_synth.v, 4_cts.odb,
5_route.odb, 6_final.odb and 6_final.v of each stage compared by SHA-256; the SPEF files differ only in their date
line). The commit's flow, constraints and RTL equal those of 3841c26, at which r9g made both rounds, and its views/
hold r9g2's LEF and Liberty models.

.. list-table::
   :header-rows: 1

   * - Stage
     - rel1 (s)
     - r9 and r9g (s)
   * - synthesis to placement
     - 869
     - 819
   * - tree
     - 1,153
     - 869
   * - routing
     - 7,040
     - 5,880
   * - finish
     - 199
     - 164
   * - first ECO round and its finish
     - 5,917
     - 4,503
   * - second ECO round and its finish
     - 4,173
     - 3,319

The tree and routing stages ran beside tree trials at 4 threads and probes at 1 thread (record r10tree), which cost
them about 5 and 19 minutes. The first ECO round ran alone and still took 23 minutes longer than r9g's.

Sign-off
--------

The package (27 files in ``rel1/MANIFEST``) was built first, and sign-off then ran with the release bars, from
05:03 to 06:22. Its verdict, with every check, is in ``rel1/signoff_verdict.txt``:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  slack        102 of 102 items passed, 2357 s
   PASS  clocks       40 of 40 items passed, 4756 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kielder_mra: 30 passed; not applicable: frozen, antenna, levels, faults

Of the 133 figures in its report, all equal r9g2's but the RTL simulation's run time. The rebuilt check found the
committed LEF and Liberty models equal to the package's, and the record check found the figures within its bounds of
``runs/signoff.csv``. The project's own checks beside it (``rel1/own_checks.txt``) pass but the clock report, which
gives 391.5 ps of insertion delay at SS against 350 ps, as on r9g2, so ``make signoff`` ended with::

   signoff: clock-report failed
   make: *** [Makefile:44: signoff] Error 1

The worst paths by class are in ``rel1/path_classes.txt`` and equal r9g2's, and the BIST runs of gatesim on the final
netlist in ``rel1/gatesim_mbist.txt`` (10,797 core cycles, every macro passing).

Not checked
-----------

The release leaves the insertion delay open (signoff/pending, records r9tree and r10tree). The GDS of the package
equals r9g2's apart from the dates of its 172 library and structure headers (compared record by record); the package
files were not compared with r9g2's one by one beyond the views. Sign-off's DRC ran on 87 of the die's 435 windows,
as in every run. The clocks check took 4,756 s against 3,427 s on r9g2, for a reason not looked into.

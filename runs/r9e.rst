r9e: the first ECO round on r9, with the trunk kept
===================================================

Run r9e is the first ECO round of commit 49f9a43 on r9's finished database, made by ``make`` in a clean clone beside
the project whose build folder held a copy of r9's stages. Every stage up to the finished database was taken over
unchanged, since the content of its inputs matched r9's stamps. The round was meant as the first of three, with the
third routing every signal wire again (``ECO_LAST_ROUTE=full``).

The round started at -32.0 ps of setup and -18.2 ps of hold by the finished database's own extraction. It moved the
leaf buffer of ``clknet_4_2__leaf_tap_tck`` (81.0 ps of clock slew), buffered 21 ports, resized 179 cells (143 of them
Vt swaps), cloned 5 and inserted 58 hold buffers, and estimated +10.9 ps of setup after repair. Incremental detailed
routing of the 557 touched nets left 3,487 violations after the first iteration and 139 after the second, and then
stopped in the third:

.. code-block:: text

   [ERROR DRT-1231] Pin lookup_pipeline.p5_region_length\[7\]_reg/D does not have access point
   eco: incremental detailed routing stopped (DRT-1231), every signal net is routed again
   eco: 74386 signal nets cleared for detailed routing

The full reroute kept the clock nets, the trunk among them, and ended after 60 iterations with 68 violations of the
router's own (24 end-of-line keep-out, 18 shorts, 12 metal spacing, 7 cut spacing, 6 end-of-line spacing, 1 cut
short), most of them beside supply straps on M3 and M4. The round took 6,422 s. Timed with its finished database's
extraction at the start of the second round, setup was -55.5 ps and hold +4.1 ps: the full reroute undid the repair.

Sign-off's routing check on the round's database (``--only routing``) found 121 spacing markers, 116 on M6 and 5 on
M7, every one between a net with the trunk's rule and a signal net (runs/r9e/routing_markers.txt). Its note reads
"nets with a non-default rule were held to the LEF's spacing, not to that rule's". The router had reported none of
them. r8e's full reroute, which cleared the trunk's wires too, had none, and neither had the route stage, which lays
the trunk in the same session. A router that reads the trunk back from the database sees it at the layer's default
width of 32 nm and keeps new wires only the rule's 64 nm from it, under the LEF's 72 nm for wires wider than 33 nm.
A probe on r8's third round that raised the rule's spacing to 72 nm and routed the trunk's 372 signal neighbours
again still left 115 M6 and 3 M7 markers, so the rule's spacing is not what the router reads.

The run was stopped in its second round. Commit e4f1483 lays the trunk again in every round and routes every round
incrementally (design review T7), and c7e37ba answers DRT-1231 without a full reroute; run r9f takes r9 on with both.

.. list-table::
   :header-rows: 1

   * - Figure
     - r9 (finished)
     - r9e
   * - setup WNS, own extraction, SS
     - -32.0 ps
     - -55.5 ps
   * - hold WNS, own extraction
     - -18.2 ps
     - +4.1 ps
   * - router violations left
     - 0
     - 68
   * - sign-off routing markers
     - not run
     - 121 (116 M6, 5 M7)
   * - ECO stage time at 8 threads
     -
     - 6,422 s

Not run: the second and third rounds, the GDS, views and every other sign-off check.

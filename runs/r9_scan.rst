r9_scan: scan chains ordered on the clock tree
==============================================

Run r9_scan is the clock-tree stage on r8's placement (``3_place.odb`` and ``scan_chains.txt`` copied from r8's build
folder), made twice: once with the flow of commit 5af7d38, which keeps the placement's chain order, and once at commit
a8ce90e with ``SCAN_REORDER=1``. The first run, at 2 threads, gave r8's own figures to the last digit (9,006 hold
buffers, setup -6.05 ps, hold +3.97 ps, TNS -165.11 ps), so its column stands for r8 as well. The second ran at 3
threads. Nothing after the clock-tree stage was run.

Cause
-----

The chains are stitched at global placement, before the tree exists, in strips of placement order. The tree then
clusters the flops into 1,998 leaves of 2 to 16 flops, and in r8's order 11,909 of the 15,263 links between scan
flops pass from one leaf to another. Such a link loses its hold margin at FF through the 5% derate on the part of the
clock path that its two flops do not share, and hold repair put 7,346 of its 9,006 buffers on scan inputs.

Fix
---

``flow/scripts/scan_reorder.tcl`` runs in the clock-tree stage once the tree is built and timed, before repair. It
walks the tree depth first, so that the flops of one leaf follow each other and the leaves of one buffer follow each
other, taking at each net the subtree with the flop nearest to the end of the chain so far, and cuts the walk into 16
chains of 953 or 954 flops. It then measures the hold slack at FF of every link between two leaves and gives a DLLx1
lockup latch, clocked with the flop before it, to each link under the hold repair margin of 5 ps. Last it writes
``scan_chains.txt`` again, keeping the placement's as ``scan_chains_placed.txt``, and buffers the new long nets with
``repair_design`` (64 buffers on 23 nets, the chain ends at the output gates and long links).

The rule rests on these figures at FF, measured in an STA session of its own on the reordered database with only FF
loaded. An SDFHx1 gives QN about 30 ps after its clock, and its SI hold time is a few ps either side of zero (-16 to
+8 ps over the library's slews). With 8 ps of hold uncertainty a link between flops of one leaf keeps at least 13.5 ps
of slack (median 18.4 ps over 13,251 links), so a link between leaves keeps the 5 ps margin while its capture clock,
derated, comes no more than about 13 ps after its launch clock. Between leaves of one buffer the unshared clock path is
about 20 ps and the derate adds about 1 ps. The 58 latched links join leaves that meet higher in the tree, with 77 to
142 ps of unshared path and a derated difference of 7 to 26 ps (median 9 ps). Their slack before the latch is in the
stage's report::

    hold slack of links between leaves at the fast corner, before latches, in 5 ps bins:
       -10 to   -5 ps      3
        -5 to    0 ps     10
         0 to    5 ps     45
         5 to   10 ps     56
        10 to   15 ps    391
        15 to   20 ps    805

The nominal arrivals at the two ends of a link between leaves differed by 17 ps at most, so on this tree no link
comes near the 90 ps of the variant B probe in record r8.

Result
------

.. list-table::
   :header-rows: 1

   * - Clock-tree stage on r8's placement
     - Placement order (r8)
     - Reordered
   * - hold endpoints found by repair
     - 7,627
     - 498
   * - hold buffers, of them on scan inputs
     - 9,006, 7,346
     - 1,682, 7
   * - lockup latches
     - 4
     - 58
   * - scan links between leaves
     - 11,909
     - 1,996
   * - cells (tap cells left out, macros counted)
     - 85,008
     - 77,746
   * - design area
     - 21,817 um2 (57%)
     - 21,297 um2 (56%)
   * - setup WNS, TNS at SS
     - -6.05 ps, -165.1 ps
     - -6.05 ps, -236.6 ps
   * - hold WNS at FF
     - +3.97 ps
     - +5.08 ps
   * - chain wire, flop to flop (Manhattan)
     - 27,568 um
     - 59,035 um
   * - stage run time
     - 1,065 s
     - 1,032 s

The remaining hold buffers are on functional D pins (1,560) and logic inputs (115), as before. ``make scan-report``
and ``make scan-flush`` on a netlist written from the reordered database (``write_verilog``, tap cells left out)
with its new hand-off read::

    scan_report: PASS, 16 chains of 953 to 954 flops, 58 lockup latches, in the order of the hand-off
    scan_flush: PASS, 16 chains of 953 to 954 flops, 1034 bits shifted

The chain items of ``scripts/check_floorplan.tcl`` also pass on that database (15,263 of 15,263 flops, lengths 953
and 954). The same scan report against the placement's hand-off fails at position 0 of every chain, and the script
stops with FLW-0040 on a hand-off that it wrote itself when the kept copy is missing.

Open
----

The chain wire doubles, and 323 links are longer than 20 um against 72, so congestion at global route is not yet
known. TNS after the stage is 71 ps worse, with the same worst path. Routing, the ECO and sign-off (its equivalence
check among them, which holds ``scan_en`` and ``scan_mode`` at 0 and allows ``scan_lockup_*``) were not run on the
reordered database.

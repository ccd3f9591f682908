r9f: ECO rounds on r9 with the trunk laid again
===============================================

Run r9f is ``make`` of the two ECO rounds of commit c7e37ba on r9's finished database, in a clone of its own whose
build folder held a copy of r9's stages; every stage up to the finished database was taken over, since the content
of its inputs matched r9's stamps. Against r9e, each round removes the wires of the six nets with the trunk's rule, so
that the router lays them again at their real width (design review T7), takes the stored access points of a placed
twin for each changed cell where every changed cell has one, and answers DRT-1231 by clearing the nets around the
named cell and routing incrementally again.

First round
-----------

The repairs were r9e's: the ``tck`` leaf buffer moved, 21 ports buffered, 308 cells added, resized or moved, 557 nets
without their wires. 13 changed cells had no placed twin, so pin access ran on every cell. Incremental routing
stopped where r9e's did, and the retry went through:

.. code-block:: text

   eco: 6 nets with a non-default rule lose their wires
   eco: no access class for 13 changed cells, pin access runs on every cell
   eco: 557 nets lose their wires, 669 nets to route
   [ERROR DRT-1231] Pin lookup_pipeline.p5_region_length\[7\]_reg/D does not have access point
   eco: incremental detailed routing stopped on lookup_pipeline.p5_region_length\[7\]_reg/D, 176 nets around it lose their wires

The router's violations ran 3,560 and 139 in the first pass, and 3,761, 197, 125 and then 69 in the second, where
they stayed until its last iteration (24 end-of-line keep-out, 18 shorts, 14 metal spacing, 6 cut spacing, 6
end-of-line spacing, 1 cut short, most of them beside supply straps on M3 and M4, as in r9e). The round took 4,779 s,
two passes over the die.

Sign-off's routing check on the round's database passes every rule, with no spacing marker beside the trunk
(runs/r9f/routing_check.txt), where r9e had 121. It fails only on the pending row for r8e3's markers, which matches
nothing now, so that row leaves signoff/pending. The router's own 69 violations do not appear in it.

Timed with the round's own extraction at SS under the flow SDC, setup is -61.8 ps, on paths from ``scan_mode`` through
a clone that the round made (``clone21642``, 172.8 ps); no sign-off mode has those paths, since each holds
``scan_mode`` constant. With ``scan_mode`` and ``scan_en`` held low, setup is +6.3 ps, into the egress skid gate from
``m_axis_tready``. Hold at the start of the second round is +3.9 ps.

r11tree: one register tap, shallow leaves and a shorter trunk on r9's placement
=============================================================================

Run r11tree builds the clock tree again on r9's placed database (``3_place.odb`` of run r9, with r9's stamps) with the
tree script of commit c85e1fc, on top of trial C3 of the r10tree record (``CTS_GATE_CLONE=96``,
``CTS_TRIM_TARGET=first``, ``CTS_TRIM_BY=latest``). Each trial ran ``make cts-trial`` at 4 threads (the tree without
timing repair or the chain reorder, then the project's clock report in every mode with placement parasitics), three
side by side. The figures below are the func mode's (``r11tree/trials.txt``). From D5 on, the script passes two new
settings to the tree builder, the largest leaf cluster and its largest diameter (``CTS_CLUSTER_SIZE``,
``CTS_CLUSTER_DIAMETER``).

Cause
-----

Trial C3's latest registers reach their clock pins through three trunk buffers, two split buffers of the script's own
H-tree, the register tap and four tree levels, or through the gates' tap, four tree levels, the clock gate and two
more. The script's split levels cost 33 to 37 ps each over 60 to 90 um of trunk wire, and the tree builder below a tap
of 1,190 sinks added four more. One tap for all registers, with the tree builder spreading it over the band, uses
fewer stages in all (probe of C3 on ``descriptor_buffer.entry[0].upper[22]`` and ``ingress.address_entry[2][8]``).
Once the tree is shallow, a BUFx2 delay cell (22 to 30 ps) against a 15 ps padding step pads a branch past the target:
in D1 and D5 the latest registers, the output slice's ``m_axis_tdata``, sit behind such a cell.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings on C3
     - SS insertion, skew (ps)
     - TT
     - FF
   * - C3
     - none (r10tree record)
     - 324.4, 50.9
     - 256.1, 38.3
     - 220.6, 31.9
   * - D1
     - ``CTS_TAP_LEVELS=0`` (one register tap at the trunk's end)
     - 314.7, 44.1
     - 245.5, 31.5
     - 209.3, 24.6
   * - D2
     - ``CTS_TAP_LEVELS=1``
     - 318.6, 48.8
     - 250.6, 36.9
     - 215.1, 30.6
   * - D3
     - ``CTS_GATE_CLONE=32``
     - 339.6, 27.5
     - 268.0, 23.5
     - 230.6, 22.5
   * - D4
     - D1 with ``CTS_GATE_CLONE=32``
     - 337.2, 35.0
     - 264.5, 28.2
     - 226.8, 24.8
   * - D5
     - D1 with leaf clusters of up to 30 registers within 60 um
     - 310.2, 44.8
     - 243.4, 33.9
     - 208.5, 28.8
   * - D6
     - D1 with leaf clusters of up to 40 registers within 80 um
     - 310.2, 43.3
     - 243.4, 34.2
     - 208.5, 29.7
   * - D7
     - D5 with the gates' tap on the clock root (``CTS_GATE_LEVEL=-1``)
     - 306.1, 42.0
     - 238.1, 32.8
     - 205.4, 30.8
   * - D8
     - D5 with a trunk repeater every 110 um (two buffers)
     - 293.8, 44.8
     - 231.2, 34.0
     - 198.4, 28.9
   * - D9
     - D5 with a padding step of 30 ps (``CTS_TRIM_PS=30``)
     - 303.4, 46.3
     - 239.8, 37.4
     - 207.8, 34.7

Copies of every gate with more than 32 registers (D3, D4: 343 copies) put 479 gate pins on the gates' tap, whose tree
then grew and set a padding target of 357 ps. One register tap took about 10 ps off, and leaf clusters of 30 a further
4.5 ps; clusters of 40 gave the same insertion. The gates' tap on the clock root took 4 ps off D5, and had lost timing
at global route on r8's placement (record r8), so it stays off. A trunk of two buffers took 16.4 ps off, and a
padding step of 30 ps kept the delay cells from overshooting the target (6.8 ps).

Judgement
---------

D8 and D9 each change a part of the tree that the other leaves alone, so their combination became the flow's tree
(commit e30d56d) without a trial of its own. Its tree is the first session of run r11's tree stage, where the padding
rounds found no branch more than 30 ps ahead of the target (310.6 ps at the tree's estimate with the flow SDC's late
derate), so no delay cell was placed. The project's clock report on that database (``4_1_tree.odb``, before repair,
placement parasitics) gives, in func mode:

.. list-table::
   :header-rows: 1

   * - Tree
     - SS insertion, skew (ps)
     - TT
     - FF
   * - r11 (D8 and D9 together)
     - 287.0, 46.3
     - 227.5, 37.5
     - 197.7, 34.8

r9's tree grew by 35 ps from its tree-stage clock report to the routed one, so these trials need their latest register
under about 315 ps at the tree stage; r11's tree leaves 28 ps. Record r11 follows the tree through routing.

Not checked
-----------

No trial was repaired, routed or signed off; only run r11 judges their timing. The trials skip the chain reorder. D1
to D3 wrote their stage logs into one shared file, so only their clock reports stand in ``r11tree/trials.txt``.

Kielder-MRA design plan
=======================

Kielder-MRA is the memory-region attributor of an RDMA protocol analyzer with eight 200GbE monitor ports. Each port has
one instance, which sees both directions of its link merged upstream. The block takes one parsed header descriptor per
cycle from the header parser, attributes RoCEv2 packets to the RDMA request and memory region that they belong to, and
passes every descriptor to the capture writer in order with a 128-bit record. It is one flat ASAP7 block, ``kielder_mra``,
clocked at 1.0625 GHz, with 14 SRAM macros, full scan, March C- memory BIST and an IEEE 1149.1 TAP. Ports, formats,
registers and behaviour are specified in the interface specification. This plan gives the implementation: pipeline,
memories, clocks, floorplan, power and test, and the sizes and margins derived for them.

Rate and period
---------------

The clock period is 1 / 1.0625 GHz = 0.941 ns. Both directions of a 200GbE link at the smallest RoCEv2 frame give about
0.6 G descriptors per second, and the block takes one per cycle, 1.06 G/s, so the pipeline never needs to stall for
rate. It is built so that it cannot stall: every memory access of a descriptor falls in that descriptor's own cycle
slot, and configuration descriptors take a slot like any other.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Unit
   * - P0
     - input register at the west edge, type decode, 16 address compares, address-table and register access
     - ingress, config_unit
   * - P1
     - 64 QP compares, lowest-hit pick, own or peer row; the row drives the nine 64x64 read addresses; QP-table access
     - qp_match
   * - P2
     - 64x64 read, data registered at the end of the stage
     - seq_tracker, request_window
   * - P3
     - forwarding from P4, P5 and P6, 16 window compares, ring pick, new sequence word and window entry, retirement
     - seq_tracker, request_window
   * - P4
     - window writes, request-store read or write
     - seq_tracker, request_window, request_store
   * - P5
     - sequence word and learned-flag writes, byte offset, virtual address sum, DMA length check
     - address_generator
   * - P6
     - region row from the key, region read or registration, valid bits
     - region_table
   * - P7
     - region data registered
     - region_table
   * - P8
     - range check, record registered and written into the descriptor's buffer entry
     - region_table, descriptor_buffer
   * - P9, P10
     - buffer head to the two-entry output slice at the east edge
     - descriptor_buffer, egress

A descriptor accepted at edge k is in P0 during cycle k and leaves on ``m_axis`` at edge k + 11 with the writer ready,
against the limit of 12.

Every table is written in the stage that reads it, so a descriptor sees all earlier descriptors, including the one
just ahead of it. The row state is the exception that needs forwarding. The window and sequence words are read at the
end of P1 and registered at the end of P2. The window entries are written at the end of P4, so a packet in P3 may find
its row's newest entries in the P4, P5 or P6 copies of the three packets ahead of it. The sequence word and the learned
flags are written one stage later, at the end of P5, which takes an adder out of the path behind the macro, so they
need the P4 to P7 copies. The older copies are merged into the read registers in P2, with row equalities registered in
P1, so P3 sees only the P4 copy and its own registers. Only a word that was written is forwarded, so a packet whose
writes were suppressed forwards nothing. The protocol model check covers this forwarding cycle by cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Word
     - Address
   * - region table
     - fakeram_256x128
     - 1
     - base 64, length 39, key bits 31:8
     - key bits 15:8 XOR key bits 7:0
   * - request store
     - fakeram_256x128
     - 4
     - virtual address 64, DMA length 32, remote key 32
     - bank slot[3:2], word {row, slot[1:0]}
   * - request window
     - fakeregfile_64x64
     - 8
     - two entries of {start PSN 24, span code 8}
     - row
   * - sequence state
     - fakeregfile_64x64
     - 1
     - E 24, F 24, newest slot 4, count 5, written count 5, capped flag
     - row

The region valid bits (256), the learned flags (128), the QP table and the address table are flops, because reset and
BIST must clear them. The shipped simulation model of fakeram_256x128 ORs each write into the old word and the shipped
fakeregfile_64x64 model has other ports than its LEF, so the project keeps its own models of both, with plain overwrite.
Both macros give undefined data after a cycle without a read, and the wrappers never use such data. The macros have a
typical timing view only, so they are timed with a 10% derate, and every figure that rests on them is an estimate.

Sizes
-----

The first synthesis of the full design, with 16 slots per row, gives about 64,000 cells, of which 15,453 are flops and
135 are clock gates, beside the 14 macros (build run r1 in runs/). The descriptor buffer holds 13 entries of 512 bits,
which with the two-entry output slice is 7,680 flops, half of the total. The lookup pipeline takes about 30,000 cells
and 3,800 flops, most of them in the forwarding copies and the 16 window compares. Sixteen slots is the planned value
and the only one that gives the 14 macros, so the planned size of the block is corrected from 50,000 to 65,000 cells.
The locked ceiling is 100,000 cells.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - buffer depth
     - 13 entries
     - a credit is taken one edge before acceptance and counted again 12 edges after it, so one descriptor per cycle
       needs 13 entries; 12 gave 924 descriptors in 1,000 cycles. Each edge that holds a descriptor at the output
       takes one idle input cycle two edges later, so a stall leaves no backlog and the credits never run out
   * - latency
     - 11 cycles
     - P0 to P8, the buffer write, the output slice; limit 12
   * - scan chains
     - 16 of 953 or 954 flops
     - 15,265 scan flops divided by 16; the TAP's 188 flops are left off the chains
   * - BIST run
     - 2,580 core cycles
     - 3 to synchronize the request, 16 to drain the pipeline, 10 operations at each of 256 addresses, 1 to compare
   * - BIST through the TAP
     - about 11,200 core cycles
     - about 263 TCK periods of 42.5 core cycles, against the limit of 50,000

Floorplan
---------

The die is a 2:1 rectangle sized so that cells and macros fill 53% of the core. The scan-inserted cell area is
10,311 um2, the macros take 9,129 um2, and five hold buffers on each of the 1,968 macro inputs add 717 um2, so the core
needs 38,033 um2. With a 2.16 um margin, (2h - 2m)(h - 2m) = 38,033 um2 gives a die of about 282.4 um by 141.2 um,
rounded up to whole rows. The floorplan script prints this derivation. Since RTL freeze the outline is fixed at 507
rows, so a later netlist keeps the die even where its area would round to another row.

The 14 macros form one row along the north edge of the core, in data-flow order from west to east: four stacks of
two 64x64 and one alone (window macros 0 to 7 and the sequence state), the four request-store banks, then the region
table. All are placed R0, so each macro's pins lie on its west edge, with the read data at the south end next to the
datapath band. Every pin edge faces a channel of at least 12 um that holds the collar and about five hold buffers for
each input. The 64x64 macros are the densest loads of the block (about 11 mA for each 8 by 28 um macro). Stacked
three high and packed into the row's first 50 um, they set the worst static drop on VSS, 30 to 40 um from the
nearest VSS bump (power-grid study and run r7). Stacked two high they spread over the row's first 100 um and stand
between y = 54 and 110 um, between the two VSS bump rows at 50 and 100 um; the row begins 10.8 um into the core. The
estimate on the placed layout put the worst VSS drop at 11.8 mV against 17.7 mV for three-high stacks (run r8's
placement, record r8). The pockets above the short stacks hold cells like the channels.
Soft blockages keep cells out of the channel mouths, where the buses from the band turn north. The 512-bit
descriptor bus and the record bus run east along the band south of the macro row. The descriptor pins are on the west
edge, the record pins on the east edge, and the clock, reset, scan and TAP pins on the south edge within 40 um of the
southwest corner. Pins stand at least three tracks apart, so the 514 descriptor pins fill the west band from 5.8 to
52.8 um. One track apart, they were packed into 16 um of it, and the hold buffers of those inputs crowded in beside
them until detailed routing no longer converged there (records r12 and r13). Signals route on M1 to M7, and M8 and M9
carry power only.

Clock tree
----------

``core_clk`` enters at the southwest corner, and most of its sinks lie 150 to 250 um to the east. A trunk of two
SLVT BUFx24 buffers, one every 110 um, runs from the clock pin on M6 and M7 to the centre of the sinks, with a
non-default rule of three times the width and twice the spacing. At its end stand two taps: one for every register and
one for the clock gates. Below each a balanced tree of SLVT buffers is built by ``clock_tree_synthesis -clk_nets``,
with leaf clusters of at most 30 registers within 60 um and the tree's wire resistance and capacitance set to the
trunk's layers. Each of the 13 clock gates of the descriptor data, which have 384 registers each, is copied for every
cluster of at most 96 of its registers, and each copy stands among its registers, so that the tree behind a gate stays
two levels deep. The SRAM clock pins are taken off the net before the tree is built and joined to nearby leaves of the
register tree afterwards, so that the macros are clocked with their registers. Each macro gets a buffer of its own,
fed from the net above the nearest leaf buffer. A branch whose latest register arrives more than 30 ps before the
first estimate's latest branch takes a delay buffer at its root; a smaller step overshoots, since a delay buffer adds
20 to 30 ps. A macro that still arrives later than the latest register then takes its buffer's input from one level
further up the tree.

This tree replaced r8's (four taps behind an H-tree of split buffers, with the gates behind the descriptor data two
trees deep and every other branch padded up to them) after the trials of records r9tree, r10tree and r11tree. On r9's
placement it took the tree stage's insertion delay at SS from 356.5 ps to 287.0 ps. Routing made it about 35 ps later
and spread it, so each ECO round also balances the clock on the layout's extraction: a leaf buffer whose registers
come more than 10 ps after the 99th percentile takes the next larger buffer, a leaf with a register more than 70 ps
ahead of that bound takes a delay buffer ahead of its leaf buffer, an SRAM past the late bound takes its buffer's feed from one level up, and a far
register's own clock buffer stands beside its leaf buffer (record r11). A leaf whose registers lie in two groups on
either side of its buffer, over 63 ps at SS and spread over more than 20 um, is cut in two at the median, with a copy
of its buffer beside it in the tree for the farther half (record r14). A round takes the steps on arrivals only while
the clock is outside 345 ps of insertion delay or 75 ps of skew in late arrivals at SS (about 22 and 4 ps above the clock
report's midway figures on r11); otherwise it repairs data paths alone, since its session times new clock wires on
estimates until they are routed, which on r11's third round put sign-off's setup and hold 5 to 7 ps below the
session's (record r12).

The targets are an insertion delay of 350 ps or less and a skew of 80 ps or less at every corner. An LVT network would
miss the cap by about 30 ps at SS, so the whole clock network is SLVT. ``scripts/clock_report.tcl`` measures both on the
final layout at every corner and mode and fails when either is over.

Power grid
----------

The grid has M1 and M2 rails, and straps for each net every 5.4 um on M5 and M6 and every 10.8 um on M7. M8 and M9
carry a mesh of 2 um straps 1 um apart, the widest straps at the smallest spacing that the deck allows for that
width, so each net has one strap every 6 um on both layers. The pitch of M5 and M6 gives every channel between
macros a pair of its own. Each macro has its own grid of M5 and M7 straps, joined to its M4 supply bars, to the core's M6
straps and to the M8 mesh. Without it, a 64x64 macro's current reached the nearest core M7 strap sideways through a
few M6 straps, which gave most of the drop in the first routed layout. M6 over the macros carries only the core
straps, because it is the only horizontal layer there that signals can use.

VDD bumps stand at (25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j) um from the die origin, and
integration places the block on a multiple of 50 um. A bump counts only when its whole 16 um pad lies inside the die,
which leaves 15 VDD and 10 VSS bumps. Each bump feeds every M9 strap of its net under its pad, at points one strap
width apart along the part of the strap under the pad. That gives 360 points for VDD and 240 for VSS, which
``scripts/power_sources.tcl`` writes into ``signoff/power_sources.toml``.

The requirement is 3% of static drop at 1.25 times the worse of sustained traffic and an all-macro BIST run. Drop is
linear in current, so the limit at the workload's own power is 3% / 1.25 = 2.4%. The macros are taken as 5 mW for each
256x128 and 2 mW for each 64x64, 43 mW in all. Sign-off adds these figures to the power that the macros' Liberty
views give (about 3.0 mW for each 256x128 and 5.9 mW for each 64x64 in the sustained workload, nearly all of it
clock-pin power), so its ir check counts about 111 mW for the macros.

Test
----

Every functional flop is a scan flop. The flow swaps each DFFHQN for an SDFH after the floorplan, because the library's
scan flops have no reset pin and the design uses synchronous resets only. After global placement the chains are
stitched in placement order into 16 chains whose lengths differ by at most one flop. No chain
ends on a synchronizer's first stage, and the TAP's registers, which set up the test modes, are not on the chains.
``scan_en`` reaches the flops through a placed three-level buffer tree.

The tree's leaves are clustered after placement, so that neighbours in placement order often hang on different leaves,
and hold repair would buffer their shift paths. Once the tree is built, the clock-tree stage therefore stitches the
chains again (``SCAN_REORDER``). It walks the tree depth first, so that the flops of one leaf follow each other and the
leaves of one buffer follow each other, and cuts the walk into 16 chains under the same rules of length and ending.
The walk takes each trunk tap's tree whole, so a chain passes from one tap's tree to the other's at most once.

A register's clock-tree branch is the subtree below one net of the last level of its trunk tap's balanced tree, the
net that ``clock_tree_synthesis`` names ``clknet_<level>_<index>__leaf_`` after the tap's output. Each tap's tree
has 16 such nets. Below one of them the register tap's tree has only its leaf buffers, and the gate tap's tree has
its clock gates with their own small trees, all within one sixteenth of the sinks. Two registers of one branch
therefore differ in at most the last few buffers of their clock paths, while two registers of different branches
part in the balanced tree, at a level whose wires run up to half the width of the band, and their shift hold
leans on the derate of that uncommon path. A deeper level would put most of the 1,173 links between leaves on r18's
chains behind latches, and a higher one leaves links between leaves that part one or two levels below a tap without
them, as on r18.

A link gets a lockup latch, clocked with the flop before it, where its two flops lie in different branches, and also
where it joins two leaves and its hold slack at FF by the tree stage's own estimate is under the hold repair margin
(5 ps). The walk visits each branch once, so there are about 31 links between branches. Each ECO round then decides
the branch rule again on the tree that its clock steps leave: a link between branches without a latch takes one, and
a latch whose launching flop moved to another leaf net follows it. The last round's tree is the final tree, since no
later step changes the clock. The scan report traces the clock of every chain flop and latch on the final netlist
back to its branch and tap, and fails on a link between branches without a latch.

March C- runs on all 14 macros at once at speed, one operation per cycle, started and read through the TAP. The 64-word
macros ignore addresses 64 to 255, so they see the same algorithm over their own words.

Each collar compares the word read with the pattern of that read. Synthesis merges the identical pattern flops of the
14 collars into one, so the pattern only selects between an AND and an OR reduction of the word, and that flop drives
one select in each collar rather than every bit's compare along the macro row.

Timing constraints
------------------


The block has two clocks. ``core_clk`` enters on the port of that name with a period of 941 ps, or 10,000 ps in scan
shift, and ``tck`` enters on ``tap_tck`` with a period of 40,000 ps. The two are asynchronous in every mode, and the only
logic between them is the BIST handshake between the TAP and the core. Times are in ps and capacitances in fF, the units
of the ASAP7 libraries.

Each sign-off mode has its own top file in ``constraints/``, and the flow reads ``flow.sdc``. Every top file sets the
core period, defines the clocks, sets case analysis and then reads the shared files for ports, reset and crossings. The
shared files are sourced again once the clock tree is built, with ``::clock_tree_built`` set, so that clocks become
propagated and every port delay is counted from the mean clock arrival at the registers.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - ``core_clk``
     - Case analysis
     - Purpose
   * - ``func.sdc``
     - 941
     - ``scan_en`` 0, ``scan_mode`` 0, ``tap_trst_n`` 0
     - descriptor path and configuration, with the TAP in reset
   * - ``scan_shift.sdc``
     - 10,000
     - ``scan_mode`` 1
     - chains and lockup latches at 100 MHz, with ``scan_en`` timed against this clock
   * - ``scan_capture.sdc``
     - 941
     - ``scan_en`` 0, ``scan_mode`` 1
     - at-speed capture on every functional path, with reset driven by the tester
   * - ``mbist.sdc``
     - 941
     - ``scan_en`` 0, ``scan_mode`` 0, BIST select 1
     - BIST engine to every macro at speed
   * - ``tap.sdc``
     - 941
     - ``scan_en`` 0, ``scan_mode`` 0
     - TAP ports, TCK logic and the crossings into the core
   * - ``flow.sdc``
     - 941
     - none
     - placement, tree and repair, which then also see the shift paths

The BIST select is held at the output pin of its register, with the polarity of that pin (ASAP7 scan flops have only an
inverted output).

Clocks and margins
~~~~~~~~~~~~~~~~~~

Setup uncertainty is 28 ps and hold uncertainty 8 ps on both clocks. Cells and nets are derated by 5% early and late.
The two macro types (``fakeram_256x128`` and ``fakeregfile_64x64``) have a typical view only, so their cell delays are
derated by 10% early and late at every corner, and every figure that rests on them is an estimate.

Interface budgets
~~~~~~~~~~~~~~~~~

A budget is the share of the period that lies outside the block. Every input is driven by ``BUFx4f_ASAP7_75t_R``,
clocks included, and the minimum delay of every port is 0. Port delays count from the mean arrival of the port's clock
at the registers, so the insertion delay of the tree is not charged to the ports.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input
     - Output
     - Load
   * - descriptor
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tready``
     - ``core_clk``
     - 376
     - 376
     - 4
   * - record
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tready``
     - ``core_clk``
     - 470
     - 470
     - 10
   * - scan
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 40% of the period
     - 40% of the period
     - 4
   * - TAP
     - ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``tap_tdo_en``
     - ``tck``
     - 16,000
     - 16,000
     - 4

The parser sits next to the west edge and keeps 40% of the cycle. That leaves 941 - 376 - 28 = 537 ps, less the setup
time, from the port to the input register at the edge. The input delays count from the clock's mean arrival, and the
input registers at the edge are clocked about 60 ps later at FF, so each descriptor input needs about 65 ps of hold
delay. Hold repair at the tree and route stages may use the HB4xp67 delay cell, which gives 2.7 times a BUFx2's delay
for 1.4 times its area, so an input takes two cells instead of five. On r12's tree, the tree stage's hold repair
inserted 560 cells with it instead of 1,581. The ECO rounds keep the BUFx2, since a port buffer that a round adds can
drive more wire than the delay cell's 23 fF limit (record r13). The writer sits across a channel and keeps half the
cycle, which leaves 443 ps for clock-to-output and the wire from the east edge register. Scan ports take 376 ps at speed and
4,000 ps in shift. ``tap_tdo`` and ``tap_tdo_en`` are launched on the falling edge of ``tck`` and sampled by the next
device on the rising edge, which leaves them 20,000 - 16,000 = 4,000 ps.

Exceptions
~~~~~~~~~~

There are no multicycle paths and no clock groups, and no path is cut in both directions. Each exception is listed
below with its reason.

.. list-table::
   :header-rows: 1

   * - Exception
     - Paths
     - Reason
   * - ``set_max_delay`` of one core period of the mode, ``-ignore_clock_latency``
     - from ``rst_n``
     - The reset is asynchronous. It reaches the first stage of the reset synchronizer, and in scan mode every register
       through the bypass. One core cycle keeps the release within one cycle at every first stage.
   * - ``set_false_path -hold``
     - from ``rst_n``
     - An asynchronous input has no hold requirement.
   * - ``set_max_delay 941 -ignore_clock_latency``
     - from ``tap_trst_n``
     - The TAP reset is asynchronous and may be released with ``tck`` stopped, since TMS holds Test-Logic-Reset. The
       bound also covers the request that the reset forces low into the core.
   * - ``set_false_path -hold``
     - from ``tap_trst_n``
     - As for ``rst_n``.
   * - ``set_max_delay 941 -ignore_clock_latency``
     - ``tck`` to the ``core_clk`` synchronizers
     - BIST request level into its two-flop synchronizer.
   * - ``set_max_delay 941 -ignore_clock_latency``
     - ``core_clk`` to the ``tck`` synchronizers
     - BIST done level into its two-flop synchronizer.
   * - ``set_max_delay 941 -ignore_clock_latency``
     - ``core_clk`` to the TAP's status capture register
     - The status vector, which the TAP captures only while its request and the synchronized done are both high.
   * - ``set_false_path -hold``
     - between ``tck`` and ``core_clk``, both ways
     - The handshake leaves no hold requirement between the clocks.

Every crossing is held to one functional core cycle. A level and the data that it qualifies then arrive within one
cycle of each other, while the receiver acts on the level only after two synchronizer stages, so the data are settled
before they are used. The TAP sends no command beside the request, so no other path runs from ``tck`` to
``core_clk``. A crossing added later without its own bound is timed as a path between related clocks. The periods have no
common factor, so the nearest edges lie 1 ps apart and such a path fails setup.

The registers named in these exceptions are found by name, and the queries are kept in ``constraints/objects.tcl``.

.. list-table::
   :header-rows: 1

   * - Query
     - Registers
   * - synchronizers
     - every register inside an instance whose name contains ``sync`` (the ``sync_2ff`` and ``reset_sync`` wrappers),
       split by the clock that captures them
   * - status capture
     - ``status_shift`` in the TAP, clocked by ``tck``
   * - BIST select
     - ``bist_active``, or ``active`` inside ``mbist_controller``

Each query fails when it matches nothing, so register names must survive synthesis.

The Liberty timing models are written from ``tap.sdc``, the functional mode in which the TAP also runs, so that the TAP
ports have arcs too. ``::timing_model`` is set for it, which leaves out the port drivers, and the SDC that the models
are written under keeps only the clocks, the case analysis and the port budgets, because the parent applies drivers,
loads, derates and exceptions once at its own level.

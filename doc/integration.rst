Kielder-MRA integration notes
=============================

Kielder-MRA is the RoCEv2 memory-region attributor of the RDMA protocol analyzer, one instance for each of the eight
200GbE monitor ports. It is a flat ASAP7 hard block, ``kielder_mra``, clocked at 1.0625 GHz. Descriptors from the
header parser enter on the west edge, and descriptors with their attribution records leave for the capture writer on
the east edge, one per cycle and 11 cycles later. Fourteen SRAM macros stand in one row along the north edge, and the
datapath runs east through the band below them. The clock, reset, scan and TAP pins are on the south edge near the
southwest corner, where ``core_clk`` enters.

Ports, formats, registers and behaviour are specified in the Kielder-MRA interface specification, and the TAP and
BIST registers are listed in the Kielder-MRA TAP and BIST register map. This document gives what the chip needs to
place, supply, clock, constrain and test the block.

The figures come from run r20, whose package holds the committed LEF and Liberty views. r20's layout is ``make
eco``: every stage up to the first ECO round as ``make eco`` made it from an empty build folder at commit 7f61a93, the
second round at commit f120a1e and the closing swap at commit 6f52ccb. Its views, the whole sign-off run on it and the
project's own checks were made at commit 6f52ccb. Every measured figure is in one of the tables marked with its
source, so that a later run replaces them there. Sign-off passes on r20, and so do the project's own checks, but the
utilization of the floorplan is over its limit and stands open. The open items are listed at the end.
The SRAM macros (``fakeram_256x128`` and ``fakeregfile_64x64``) have typical views only, so the power, the IR drop and
every timing figure on a path through a macro are estimates.

Outline
-------

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 282.42 um by 141.21 um (39,880.5 um2), origin at the southwest corner
   * - Core
     - 278.10 um by 136.89 um, inset by 2.16 um on every side
   * - Placement in the chip
     - on a multiple of 50 um, so that the block's bump sites fall on the chip's bump grid
   * - Macros
     - one row with its base at y = 54.0 um: four stacks of two ``fakeregfile_64x64`` (8.36 um by 28 um) from
       x = 25.1 um, one more at x = 108.0 um, then five ``fakeram_256x128`` (16.72 um by 84 um) from x = 128.7 um
       to 261.2 um, all R0
   * - Signal layers
     - M1 to M7 (routing M2 to M7)
   * - Power layers
     - M8 and M9 only, over the whole die

No chip-level signal may cross the block, since it uses every signal layer up to M7 and carries its power mesh on M8
and M9.

Pins
----

Every pin lies on the die edge. Positions are pin centres in the routed layout of r20, measured from the die's
southwest corner. The bits of a bus are spread over the range in the order that the pin placer chose, which the LEF
abstract gives bit by bit.

.. list-table:: Pins, r20
   :header-rows: 1

   * - Pins
     - Edge
     - Layers
     - Position (um)
   * - ``s_axis_tdata[511:0]``
     - west
     - M4, M6
     - y = 5.77 to 52.86
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - west
     - M6
     - y = 35.15, 46.10
   * - ``m_axis_tdata[511:0]``
     - east
     - M4, M6
     - y = 40.72 to 88.43
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - east
     - M4
     - y = 43.50, 43.64
   * - ``core_clk``
     - south
     - M5
     - x = 3.04
   * - ``scan_in[15:0]``
     - south
     - M5
     - x = 4.19 to 6.35
   * - ``rst_n``, ``tap_trst_n``, ``tap_tms``, ``tap_tdo_en``, ``tap_tdo``, ``tap_tdi``, ``tap_tck``
     - south
     - M5
     - x = 36.44 to 37.31, in that order from west to east
   * - ``scan_out[15:0]``
     - south
     - M5
     - x = 37.45 to 39.61
   * - ``scan_mode``, ``scan_en``
     - south
     - M5
     - x = 39.76, 39.90

The floorplan script (``flow/scripts/floorplan.tcl``) keeps the centres of the south pins within 40 um of the die's
southwest corner, as the interface specification states.

Supplies and bumps
------------------

The block has one supply domain, VDD and VSS, with M1 and M2 rails, straps on M5 to M7 and a mesh on M8 and M9
(``flow/scripts/pdn.tcl``). The chip feeds it through bumps on a 50 um grid measured from the die origin. A bump site
counts only when its whole 16 um pad lies inside the die.

.. list-table:: Bumps and top straps
   :header-rows: 1

   * - Item
     - VDD
     - VSS
   * - Bump sites
     - 15, at (25 + 50i, 25 + 50j) um for i = 0 to 4 and j = 0 to 2
     - 10, at (50 + 50i, 50 + 50j) um for i = 0 to 4 and j = 0 to 1
   * - M9 straps (vertical, 2 um wide)
     - 46, centred at x = 6.24 + 6k um, from y = 2.15 to 139.06 um
     - 47, centred at x = 3.24 + 6k um, same extent
   * - M8 straps (horizontal, 2 um wide)
     - 23, centred at y = 6.24 + 6k um
     - 23, centred at y = 3.24 + 6k um
   * - Feed points in sign-off
     - 360 on the M9 straps under the pads
     - 240 on the M9 straps under the pads

Each pad covers three M9 straps of its net. The feed points are written by ``scripts/power_sources.tcl`` from
the power grid into ``signoff/power_sources.toml``, and sign-off's static IR analysis holds them at the ideal supply.

Clocks
------

``core_clk`` enters on the south edge 3.0 um from the southwest corner and runs east on an SLVT trunk on M6 and M7 to a
balanced tree. ``tap_tck`` is asynchronous to ``core_clk`` in every mode, and the only logic between the two clocks is
the BIST request and done handshake with its two-stage synchronizers.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Notes
   * - ``core_clk``
     - ``core_clk``
     - 0.941 ns, and 10 ns in scan shift
     - setup uncertainty 28 ps, hold 8 ps, 5% OCV
   * - ``tck``
     - ``tap_tck``
     - 40 ns
     - same uncertainties, may stop while ``tap_trst_n`` is low

The parser's and writer's port registers must be balanced with the block's own. Port budgets count from the mean arrival
of the clock at the block's registers, so the chip must deliver ``core_clk`` to the parser's and writer's registers at
that mean arrival, measured from the block's ``core_clk`` pin.

.. list-table:: Clock arrival, r20
   :header-rows: 1

   * - Corner
     - Insertion (latest clock pin)
     - Mean
     - Skew
     - SRAM clock pins
     - Port register skew
     - ``tck`` mean
     - Source
   * - SS
     - 311.0 ps
     - 284.5 ps
     - 57.5 ps
     - 260.8 to 301.1 ps
     - 24.1 ps
     - 82.8 ps
     - ``make clock-report``; port registers and ``tck`` from sign-off
   * - TT
     - 253.1 ps
     - 227.6 ps
     - 50.6 ps
     - 207.9 to 237.5 ps
     - 20.1 ps
     - 63.0 ps
     - as above
   * - FF
     - 225.4 ps
     - 198.7 ps
     - 49.6 ps
     - 180.4 to 204.4 ps
     - 18.6 ps
     - 53.8 ps
     - as above

The figures are the same in every mode. The insertion delay and the skew count the SRAM clock pins with the
registers, while the mean counts the registers alone. The port register skew is sign-off's, over the 915 registers
at the ``core_clk`` ports in the functional mode, and the ``tck`` mean is sign-off's mean arrival at the registers of
``tck``. The specification's limits are 350 ps of insertion delay and 80 ps of skew, and both are met at every
corner.

Port budgets
------------

A budget is the part of the period that lies outside the block. Every input is driven by ``BUFx4f_ASAP7_75t_R`` in
sign-off, clocks included, and every port has a minimum delay of 0, so the chip must hold data for 0 ps after the
mean clock arrival. Every input is captured, and every output driven, by a register at its pin edge. The sign-off
constraints are ``constraints/func.sdc``, ``scan_shift.sdc``, ``scan_capture.sdc``, ``mbist.sdc`` and ``tap.sdc``,
which share ``ports.sdc``, ``reset.sdc`` and ``crossings.sdc``.

.. list-table:: Port budgets
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - descriptor, parser adjacent
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tready``
     - ``core_clk``
     - 376 ps
     - 376 ps
     - 4 fF
   * - record, across a channel to the writer
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tready``
     - ``core_clk``
     - 470 ps
     - 470 ps
     - 10 fF
   * - scan
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 40% of the period (376.4 ps, 4,000 ps in shift)
     - 40% of the period
     - 4 fF
   * - TAP
     - ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``tap_tdo_en``
     - ``tck``
     - 16,000 ps
     - 16,000 ps
     - 4 fF
   * - core reset
     - ``rst_n``
     - none
     - ``set_max_delay`` of one core period of the mode, no hold check
     -
     -
   * - TAP reset
     - ``tap_trst_n``
     - none
     - ``set_max_delay`` 941 ps, no hold check
     -
     -

``tap_tdo`` and ``tap_tdo_en`` are launched on the falling edge of ``tck``, so 4,000 ps of the half period is left
inside the block.

.. list-table:: Port timing, r20
   :header-rows: 1

   * - Check
     - Worst
     - Path
     - Source
   * - setup, ports, SS
     - +14.4 ps
     - ``m_axis_tready`` to an output slice's clock gate (``egress.group[3].output_gate``)
     - sign-off timing tables, ``runs/r20/worst_paths.txt``
   * - hold, ports, FF
     - +6.4 ps
     - ``s_axis_tdata[217]`` to its input register (``descriptor_buffer.p0_data[217]_reg``)
     - as above

Resets
------

The two resets are independent, and either may be asserted alone. ``rst_n`` is sampled by ``core_clk`` through a
two-stage synchronizer and a release register, because the library's scan flops have no reset pin, so ``core_clk``
must run while ``rst_n`` is low. The core reset acts at the fourth rising edge of ``core_clk`` at which ``rst_n`` is
low, counting the first as one, and ``s_axis_tready`` is low from that edge on (the interface specification, Resets).
``scan_mode`` bypasses the synchronizer, so that the tester drives the core reset directly.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves
   * - ``rst_n`` low
     - 4 cycles of ``core_clk``
     - every descriptor in the block, the address and QP tables, the learned flags, the region valid bits, CONTROL,
       the BIST engine and its done level
     - the TAP, the SRAM contents, the BIST collar flags
   * - ``tap_trst_n`` low
     - 40 ns (one ``tap_tck`` period), with ``tap_tms`` high while it rises
     - the TAP controller (IDCODE selected) and the BIST request
     - the core and its traffic, except that a running BIST stops
   * - five ``tap_tck`` cycles with ``tap_tms`` high
     - five cycles
     - as ``tap_trst_n``
     - as ``tap_trst_n``

At power-up both resets are held low while the clocks start. ``tap_trst_n`` and ``rst_n`` may then be released in
either order. ``s_axis_tready`` rises within four cycles after ``rst_n`` rises, and a descriptor accepted in the first
cycle after that is processed normally. The host then loads the address table, the QP table and the regions, and sets
CONTROL.ENABLE. The functional mode was signed off with ``tap_trst_n`` held low, and the ``tap`` mode covers the TAP
running alongside traffic, so either use is timed.

The BIST engine acts only on a request that it has seen low since the core reset ended. A core reset during a run
therefore needs the TAP to drop the request and raise it again before a new run starts.

Scan
----

Every functional flop except the TAP's is on one of 16 chains from ``scan_in[n]`` to ``scan_out[n]``. The scan flop
of the library has an inverted output only, so the data invert at every flop. A ``DLLx1`` lockup latch, transparent
while ``core_clk`` is low, sits wherever a chain passes from one clock-tree branch to another, and on a few links
between leaves with little hold margin, and adds no shift cycle. A branch is the subtree below one net of the last
level of a trunk tap's balanced tree, 16 for each of the two taps. ``scan_out`` is low while ``scan_mode`` is low.
The flow writes the chains in order, with their lockup
latches, to ``scan_chains.txt`` in the folder of the last ECO round.

.. list-table:: Scan settings
   :header-rows: 1

   * - Use
     - ``scan_mode``
     - ``scan_en``
     - ``core_clk``
   * - operation
     - 0
     - 0
     - 1.0625 GHz
   * - shift
     - 1
     - 1
     - 100 MHz at most
   * - capture, at speed
     - 1
     - 0
     - 1.0625 GHz
   * - core reset in test
     - 1
     - 0
     - ``rst_n`` low resets the core from the first rising edge

.. list-table:: Scan chains, r20 final netlist
   :header-rows: 1

   * - Chains
     - Flops
     - Lockup latches
     - Output
     - Source
   * - 0 to 9
     - 957 each
     - 47: 3 each on chains 0, 1 and 9, 4 each on 2, 3 and 4, 6 on 5, 5 on 6, 8 on 7, 7 on 8
     - the input inverted
     - ``make scan-report``, output from ``make scan-flush``
   * - 10 to 15
     - 956 each
     - 11: 2 each on chains 10, 14 and 15, 1 each on 11 and 12, 3 on 13
     - the input as shifted in
     - as above
   * - all 16
     - 15,306
     - 58, of which 31 are on the 31 links between clock-tree branches and 27 on links within a branch that
       were short of the hold margin when the chains were reordered
     -
     - ``make scan-report``

The chains were traced in the final netlist against the hand-off file, and a pattern of 1,037 bits was shifted
through all 16 chains in simulation (``make scan-flush``).

TAP chaining
------------

Each instance has its own IEEE 1149.1 controller, and the eight instances can share ``tap_tck``, ``tap_tms`` and
``tap_trst_n`` and be chained from ``tap_tdo`` to the next ``tap_tdi``. ``tap_tdo`` changes on the falling edge of
``tck``, and ``tap_tdo_en`` is high only in Shift-IR and Shift-DR, so it can steer a chip-level multiplexer or
tristate driver. The register map gives every code and field.

.. list-table:: TAP of one instance
   :header-rows: 1

   * - Item
     - Value
   * - Instruction register
     - 4 bits, captures ``0001``
   * - BYPASS
     - 1 bit, opcode ``1111`` and every unassigned opcode
   * - IDCODE
     - 32 bits, ``0x14B4D001``, the same in every instance
   * - BIST_CONTROL, BIST_STATUS
     - opcodes ``0100`` and ``0101``, 1 and 127 bits
   * - Boundary scan
     - none

A chain of eight instances therefore has a 32-bit instruction path, and a chain in BYPASS adds one bit per instance.

Memory BIST
-----------

March C- runs on all 14 macros at once at speed, started and read through the TAP. A run proceeds as follows:

1. Reset the TAP by five ``tap_tms`` ones and enter Run-Test/Idle.
2. Load BIST_CONTROL and shift in 1. The request rises at Update-DR, ``s_axis_tready`` falls, the lookup pipeline
   drains and the engine takes the macros.
3. Load BIST_STATUS and poll DONE, bit 0. A poll may leave Shift-DR after the first bit.
4. When DONE reads 1, capture BIST_STATUS again and shift all 127 bits. A macro passed when its FAIL bit is 0.
5. Load BIST_CONTROL and shift in 0. The engine releases the macros and traffic resumes.

A run overwrites every SRAM, so it clears the learned flags and the region valid bits when it takes the macros. The host must
register its regions again afterwards, while the QP table, the address table and CONTROL keep their contents.

.. list-table:: BIST run length
   :header-rows: 1

   * - Part
     - Length
     - Source
   * - request synchronization and start decision
     - 3 core cycles
     - RTL
   * - drain of the lookup pipeline
     - 16 core cycles
     - RTL
   * - March C-, 10 operations at each of 256 addresses
     - 2,560 core cycles
     - RTL
   * - last compare
     - 1 core cycle
     - RTL
   * - done to the TAP
     - 2 or 3 ``tck`` cycles
     - RTL
   * - first ``tck`` edge to the last status bit (TAP reset, IDCODE read, request, polls every 8 ``tck`` cycles,
       full status read)
     - 10,797 core cycles, against the specification's 50,000
     - testbench ``test=mbist`` on the RTL and both netlists, whole sign-off run on r20

Power
-----

Power is averaged over each testbench workload at TT in the functional mode. The activity comes from a simulation
without cell delays, so glitch power is left out. The macro figures add the specification's 5 mW for each 256x128 and 2 mW for each 64x64 (43 mW in all)
to the power of the macros' own Liberty views, which is how sign-off reads its macro power setting.

.. list-table:: Power, r20 (estimates)
   :header-rows: 1

   * - Workload
     - Total
     - Standard cells
     - Macros
     - Leakage, included
     - Source
   * - sustained traffic (``test=workload``)
     - 148.6 mW
     - 37.5 mW (clock 6.8, registers 13.5, logic 17.3)
     - 111.0 mW (68.0 from their views, 43.0 added)
     - 2.0 mW
     - sign-off ``power``
   * - all-macro BIST (``test=mbist``)
     - 133.9 mW
     - 23.2 mW (clock 5.1, registers 9.6, logic 8.6)
     - 110.7 mW (67.7 from their views, 43.0 added)
     - 2.0 mW
     - ``make ir-bist``

IR drop
-------

Static IR drop is computed by sign-off from the supplies held ideal at the feed points under the bumps. The figures
are therefore the block's own share of a chip's IR budget. The drop of the chip's bumps, package and grid down to
those feed points adds to them, because the drops of the levels add up, and the chip's budget must keep room for the
block's share.

.. list-table:: Static IR drop, r20 (estimates)
   :header-rows: 1

   * - Workload
     - Power
     - VDD
     - VSS
     - Scaled to 1.25 times the power
     - Source
   * - sustained traffic
     - 148.6 mW
     - 1.53% (10.7 mV)
     - 1.70% (11.9 mV)
     - 1.91% VDD, 2.13% VSS
     - sign-off ``ir``
   * - all-macro BIST
     - 133.9 mW
     - 1.49% (10.4 mV)
     - 1.66% (11.6 mV)
     - 1.86% VDD, 2.07% VSS
     - ``make ir-bist``

In both workloads the worst VDD drop is at request window macro 7, the upper macro of the fourth 64x64 stack, and the
worst VSS drop at request window macro 1, the upper macro of the first stack. Both lie in the 64x64 stacks at the west
end of the macro row. The specification allows 3% per rail at 1.25 times the worse workload's
power, which is 2.4% at the workload's own power. Drop is linear in current, so the scaled column is the measured drop
times 1.25, and it is the block's share at the power that the specification states. No dynamic IR drop analysis was run.

Open items
----------

The whole sign-off run on r20 reads SIGNOFF PASS, and each of its 29 checks that apply passes. Data slew (worst 0.288 ns
at SS against 0.32 ns) and clock-pin slew (worst 54.0 ps at TT against 60 ps) are met on every pin. The project's own
checks beside it pass as well. These are the clock report, the scan report, the scan flush, the SLVT share, the X check,
the register map check and ``make ir-bist``, which runs sign-off's power and ir checks alone on the BIST workload. The
one open item of the block is the utilization of the floorplan, which stands in ``signoff/pending`` with its figure.

.. list-table:: Open items, r20
   :header-rows: 1

   * - Item
     - Measured
     - Limit
     - Where
   * - utilization of the floorplan
     - 54.17%, after the RTL grew by 250 um2 of synthesized logic (18,101.6 to 18,351.9 um2)
     - 53% +-1%
     - floorplan check, ``signoff/pending``

The outline was fixed at RTL freeze and is kept, so the added logic raises the utilization above the limit.

An ECO round routes every signal net again, however small the change is. The two rounds of r20 took 25 and 27 minutes
at 14 threads (1,515 s and 1,609 s), and the closing swap, which changes threshold voltages alone and routes nothing,
5 minutes. A late change at the block's boundary costs at least a round, before its sign-off run.

Release 1.0 is the package of run rel1, one ``make signoff`` with the release bars from an empty build folder at
commit 8fd2dd0. It repeated r9g2's layout byte for byte, and sign-off read SIGNOFF PASS on it. Sign-off with the release
bars also read SIGNOFF PASS on the layout of the earlier run r18, at commit 16ebc69. Neither r18's package nor
r20's has been named a release, so Release 1.0's layout and views are not those committed now.

Sign-off's DRC ran on 87 of the die's 435 windows, and its LVS traced the metal and vias to the cells' pins, since
the kit has no LVS deck. Both took the SRAM macros as black boxes of their LEF pins. The SRAM timing, the power and the
IR drop rest on the macros' typical views.

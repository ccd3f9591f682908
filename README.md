# Kielder-MRA

Kielder-MRA is the RoCEv2 memory-region attributor of an RDMA protocol analyzer. It takes one parsed header descriptor
per cycle from the header parser, attributes each RoCEv2 packet to the RDMA request and memory region that it belongs
to, and passes every descriptor on to the capture writer in order, with a 128-bit record of request index, attributed
virtual address, remote key and flags. It is one flat ASAP7 block, `kielder_mra`, at 1.0625 GHz, with 14 SRAM macros,
about 64,000 cells, full scan, March C- memory BIST and an IEEE 1149.1 TAP.

![Routed layout of run r4: the macro row along the north edge, the datapath band below it](runs/r4/layout.png)

The block is **not signed off**. Its last whole sign-off run is on run r4e (r4 and one ECO round): there setup misses
by 0.8 ps on two endpoints, slew by 8 ps on two pins, and static IR drop by a factor of four. The present flow, with
a new power grid, made run r7 from a clean checkout: its IR drop is 1.64% on VDD and 2.76% on VSS against 2.4%, but
its core M6 straps crowd the clock tree's layer, and setup, hold and the clock tree miss by far more than on r4e.
The misses are listed under Status and in signoff/pending.

## Targets

Layout figures come from run r4, its ECO (r4e) and runs r5 and r7, made at the commits that runs/index.rst gives,
and from `signoff run` on them. Bench, coverage and mutant figures come from the whole run on r4e, where all ten bench runs
pass on the RTL, on the synthesized netlist and on the final netlist; the bench has not changed since commit 8f4ca5f.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 1.0625 GHz (0.941 ns) | setup -0.8 ps at SS on 2 endpoints, in every mode but scan shift, extracted, 5% OCV (-13.7 ps on 58 before the ECO) | signoff, r4e |
| Hold at SS, TT and FF, every mode | 0 or more | +3.9 ps (-8.8 ps at FF before the ECO) | signoff, r4e |
| Throughput | 1 descriptor per cycle | 1.000 | bench `test=workload` |
| Latency | 12 cycles or fewer | 11 | bench `test=workload` |
| BIST through the TAP | under 50,000 core cycles | 10,797 | bench `test=mbist` |
| Insertion delay, skew | 350 ps, 80 ps | 385.9 ps and 89.4 ps at SS, SRAM clock pins the latest; 300.3 and 65.8 at TT, 254.9 and 52.8 at FF; r5 gives 365.8 and 66.6 at SS; r7 gives 437.3 and 136.6 at SS and 325.8 and 117.9 at FF | `make clock-report`, r4e, r5, r7 |
| SLVT share | 25% of cells or less | 4.6% of 85,038 cells (r4e), 4.6% of 85,262 (r7) | `make slvt-share`, r4e, r7 |
| Utilization | 53% at a 2:1 outline | 52.95% planned; 57.2% routed, die 282.42 x 141.21 um | floorplan; signoff, r4 |
| Scan | 16 chains within one flop | 16 of 953 or 954 flops, 4 lockup latches, traced in the final netlist | `make scan-report`, r4 |
| Static IR drop | 2.4% at the worse workload's power | 1.64% VDD, 2.76% VSS at 153.9 mW (traffic, r7 before its ECO); r4 gave 9.57% and 12.0% at 152.7 mW, and 9.37% and 11.6% at 138.4 mW with BIST | signoff `--only power,ir`, r7; signoff, r4 |
| DRC | no class beyond a stock block's | M7.W.3 on the clock trunk, 4 markers (r4) and 2 (r4e); none on r5 (87 of 435 windows drawn) | signoff, r4, r4e, r5 |
| Slew | 0.32 ns | 0.328 ns on 2 pins at SS | signoff, r4e |
| Coverage | 90% of lines and branches | 99.8% and 97.0% | signoff, r4e |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | signoff, r4e |
| Cells | 65,000 planned, 100,000 ceiling | 63,969 synthesized, 84,416 placed with the tree and repairs | signoff, r4 |

## Status

Closed: the interface specification, the design plan with its derived sizes, the design review table (all under
doc/), the two protocol models (`make model`), the full RTL, the bench and reference model, coverage and mutants, the
constraints of all five modes, and the flow from RTL to GDS with its ECO stage. On the r4e layout, sign-off passes the
bench on the final netlist from four starts, equivalence, structure, crossings, placement, macros, the grid's
connections, routing, LVS as far as the kit allows, parasitics, corners, power, clocks, SDC, exceptions, hold in
every mode and corner, and port buffers; its figures are recorded in runs/signoff.csv. The sustained-traffic workload draws more power than the all-macro BIST one, so it is the one that sign-off's
ir check runs, and `make ir-bist` runs the other. The scan chains trace and flush on the final netlist.

Open, each in signoff/pending with its figure:

- Static IR drop on VSS, 2.76% against 2.4% on r7 (VDD 1.64%). The grid was rebuilt after r4 (9.57% and 12.0%) by a
  study on r4e's layout (runs/ir_study.rst): each SRAM has its own M7 straps, M8 and M9 carry the widest straps that
  the deck allows, and the macro row starts 10.8 um into the core, astride the first VSS bump column. Of the power,
  111 mW is counted for the SRAMs, the fake macros' Liberty power on top of the 43 mW that the requirements give them.
  The BIST workload has not been run on r7.
- Setup -0.8 ps at SS on two endpoints and slew 0.328 ns on two pins after one ECO round (r4e). On r7, with the new
  grid, global-route repair ends at -62.3 ps setup and -101 ps hold on scan inputs (flow SDC), and the ECO round on
  sign-off's extraction repaired -105 ps and -69 ps to -38 ps and +5 ps before its routing stopped. A probe of four grids on r7's clock tree lays most of the loss on the core M6 straps
  every 5.4 um, since M6 and M7 carry the whole clock tree (runs/r7.rst).
- DRC: M7.W.3 on the clock trunk (r4, r4e). The deck finds none on r5, whose trunk is three times the minimum width,
  in the 87 of 435 windows that it drew.
- The project's clock report counts the SRAM clock pins: 385.9 ps insertion and 89.4 ps skew at SS on r4e, 365.8 ps
  and 66.6 ps on r5, and 437.3 ps and 136.6 ps on r7, against 350 ps and 80 ps. On r4e and r5, TT and FF meet both.

The flow at the head of the repository is the one that made r7 (commit ff23305), with a later ECO script. `make signoff` was run from a clean
checkout for r6 and r7. r6 was stopped during repair at global route. r7 reached the routed database, and its ECO
round stopped in detailed routing on a pin that had lost its access point (DRT-1231). The ECO script now routes
the nets of every cell beside a changed one again (about 11,000 nets on r7); a rerun of r7's ECO with it was started
but stopped unfinished, so the fix has not yet been seen to route. No whole sign-off run exists for the present flow, and
runs/signoff.csv still holds r4e's figures. The bump feed points in signoff/power_sources.toml come from r7's grid.

The RTL is frozen (see the specification's section on the outline and bumps): the die is 282.42 um by 141.21 um, the
outline at which the frozen netlist fills 53% of the core at 2:1, with 15 VDD bumps at (25 + 50i, 25 + 50j) um and 10
VSS bumps at (50 + 50i, 50 + 50j) um. Later RTL changes need a reason from a report, a review or a failing test.

Known weaknesses: two of the 30 and two of the 20 control mutants survive. None of the four changed a port in a
comparison of every port in every cycle of all ten runs, with and without the mutant; that is evidence, not a proof.
One holds a window collar's compare flag through a core reset (rtl/sram_64x64.v); the failure bit that it can set is
cleared by the next run's start before done can rise. One forces the QP match enable (rtl/qp_match.v), which gives
descriptors other than packets a row that reaches only macro read addresses while their enables are low. One sets the
P7 region-write flag in reset (rtl/lookup_pipeline.v), whose record-valid pulse comes while the P9 stage is still
empty. One enables a store bank in the BIST cycles without an operation (rtl/sram_256x128.v), and nothing uses those
reads. The bench never sends a packet whose opcode is not tracked to an address and QP that match two entries, so the
multiple-match flag on such a packet is checked by no run. The scan-mode reset case reads the specification as
stating that the core is in reset from the first edge while `scan_mode` is high and `rst_n` low. The flow inserts no
port buffers; the ECO stage buffers each port that meets logic. The SRAMs have typical timing views only, so paths
that touch them are estimates at SS and FF. Sign-off's DRC ran on 87 of the die's 435 windows. The SDC sets no
clock-path slew limit, so no clock slew script is needed. The ir check's power counts each SRAM's Liberty power
and power.macro_mw together, which is the command's documented reading of that key; the drop at the requirements'
43 mW of macro power alone was not computed. CI takes about 45 minutes, not the 20 aimed at.

## Use

`signoff` is the project's sign-off command and a required tool, with Yosys, OpenROAD, KLayout, Verilator and Icarus
Verilog as installed on the machine, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on it, and the floorplan check |
| `make model` | both Murphi models (needs Debian's rumur); not in CI |
| `make place` | synthesis, floorplan, power grid, scan and placement in build/kielder_mra |
| `make finish` | the flow to GDS, the final netlist, SPEF and the hand-off views |
| `make eco` | sign-off's extraction of the routed layout, then repair, port buffers and a routing patch, and the GDS, in build/kielder_mra/eco |
| `make signoff` | everything from a clean checkout to the ECO's GDS, then the whole sign-off run, `clock-report`, `slvt-share`, the scan and reset checks and `ir-bist` |
| `make ir-bist` | sign-off's power and ir checks with the all-macro BIST workload |
| `make clock-report` | insertion delay and skew of `core_clk` at SS, TT and FF in every mode, SRAM clock pins included |
| `make scan-report` | traces every scan chain of the netlist (`NETLIST=`, by default the final one) and compares it with the stitcher's `scan_chains.txt` |
| `make scan-flush` | shifts a pattern through all 16 chains of the netlist in Icarus Verilog, with cell models made from the kit's Liberty |
| `make xcheck` | resets the RTL, and the netlist when there is one, and fails on an unknown control output |
| `make scan-report-fault`, `scan-flush-fault`, `xcheck-fault` | run each check on a spoiled copy of its input, which it must reject |

Make `build` a link to a folder under /var/cache before a long run. Stages rerun when the content of their inputs
changes.

## Layout of the repository

| Folder | Holds |
|---|---|
| rtl/ | the Verilog, one module per file |
| tb/, model/ | the top-level bench, the reference model, the macro models and the Murphi models |
| constraints/ | SDC by mode, clock and interface |
| flow/ | one Tcl script per stage, and their make rules |
| scripts/ | the project's own checks and generators |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, plan, review table, model check |
| runs/ | the table of runs, their records and report excerpts |
| tests/cases/ | test inputs written by the project |

# Kielder-MRA

Kielder-MRA is the RoCEv2 memory-region attributor of an RDMA protocol analyzer. It takes one parsed header descriptor
per cycle from the header parser, attributes each RoCEv2 packet to the RDMA request and memory region that it belongs
to, and passes every descriptor on to the capture writer in order, with a 128-bit record of request index, attributed
virtual address, remote key and flags. It is one flat ASAP7 block, `kielder_mra`, at 1.0625 GHz, with 14 SRAM macros,
about 64,000 cells, full scan, March C- memory BIST and an IEEE 1149.1 TAP.

![Placed layout of run r2: the macro row along the north edge, the datapath band below it](runs/r2/place.png)

The block is **not signed off**. The RTL is complete at full size and placed with setup nearly met; routing and the
whole sign-off run are open (see Status).

## Targets

Flow figures come from the runs named, whose commits runs/index.rst gives. Bench, coverage and mutant figures come
from `signoff run --only lock,design,bench,coverage,mutants` at commit ec687d3, where all ten bench runs pass. runs/index.rst has the table of runs.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 1.0625 GHz (0.941 ns) | setup -12.75 ps at SS after placement, -0.91 ps after the clock tree, with the flow's SDC | runs r2, r3 |
| Setup SS, hold SS and FF, every mode, 5% OCV | slack 0 or more | not yet measured by sign-off | open |
| Throughput | 1 descriptor per cycle | 1.000 | bench `test=workload` |
| Latency | 12 cycles or fewer | 11 | bench `test=workload` |
| BIST through the TAP | under 50,000 core cycles | 10,797 | bench `test=mbist` |
| Insertion delay, skew | 350 ps, 80 ps | 322.7 ps and 28.9 ps at SS, 217.0 ps and 19.0 ps at FF, every mode, before routing with placement parasitics; macro clock pins 347 to 374 ps at SS | run r3, `scripts/clock_report.tcl` |
| SLVT share | 25% of cells or less | 0.2% after synthesis | run r2 |
| Utilization | 53% at a 2:1 outline | 52.95% planned, 54% placed, die 282.4 x 141.2 um | run r2 |
| Scan | 16 chains within one flop | 16 of 953 or 954, 4 lockup latches | run r2 |
| Static IR drop | 2.4% at the workload's power | not run | open |
| Hold after the tree | 0 or more | -32.2 ps on the descriptor input registers | run r3 |
| Coverage | 90% of lines and branches | 99.8% and 96.5% | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | `signoff run --only mutants` |
| Cells | 65,000 planned, 100,000 ceiling | 63,983 | run r2 |

## Status

Closed: the interface specification, the design plan with its derived sizes, the design review table
(all under doc/), the two protocol models (`make model`), the full RTL, the bench and reference model with all
ten runs passing in sign-off, coverage, the constraints of all five modes (the early sign-off run passes on the placed
database), and the flow through placement, which CI runs. Setup after placement is within 1.4% of the period.

Open, each listed in signoff/pending with its figure: routing, GDS and the whole sign-off run, IR drop, the clock-tree targets at every corner, and hold after the tree. RTL freeze is not
declared yet.

Known weaknesses: the mutant figures above predate the bench cases for the newest slot's end, the scan-mode reset, a
resend directly behind an allocation and a READ of 2^24 packets. With them, `signoff run --only mutants` leaves two of
the 30 and two of the 20 control mutants alive. None of the four changed a port in a comparison of every port in
every cycle of all ten runs, with and without the mutant; that is evidence, not a proof. One holds a window collar's
compare flag through a core reset (rtl/sram_64x64.v); the failure bit that it can set is cleared by the next run's
start before done can rise. One forces the QP match enable (rtl/qp_match.v), which gives descriptors other than packets
a row that reaches only macro read addresses while their enables are low. One sets the P7 region-write flag in reset
(rtl/lookup_pipeline.v), whose record-valid pulse comes while the P9 stage is still empty. One enables a store bank in
the BIST cycles without an operation (rtl/sram_256x128.v), and nothing uses those reads. The bench never sends a packet whose opcode is not tracked to an address and QP that match two
entries, so the multiple-match flag on such a packet is checked by no run. CI is slower than the 20 minutes aimed at:
run one at a time, its parts took about 5 minutes (bench), 5 (coverage), 11 (mutants), 14 (the flow through global
placement), 5 (the early run) and 5 (detailed placement for the floorplan check), about 45 minutes in all.

## Use

`signoff` is the project's sign-off command and a required tool, with Yosys, OpenROAD, KLayout, Verilator and Icarus
Verilog as installed on the machine, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on it, and the floorplan check |
| `make model` | both Murphi models (needs Debian's rumur); not in CI |
| `make place` | synthesis, floorplan, power grid, scan and placement in build/kielder_mra |
| `make finish` | the flow to GDS, the final netlist, SPEF and the hand-off views |
| `make signoff` | everything from a clean checkout, then the whole sign-off run and the project's own checks |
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

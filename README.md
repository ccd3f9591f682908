# Kielder-MRA

Kielder-MRA is the RoCEv2 memory-region attributor of an RDMA protocol analyzer. It takes one parsed header descriptor
per cycle from the header parser, attributes each RoCEv2 packet to the RDMA request and memory region that it belongs
to, and passes every descriptor on to the capture writer in order, with a 128-bit record of request index, attributed
virtual address, remote key and flags. It is one flat ASAP7 block, `kielder_mra`, at 1.0625 GHz, with 14 SRAM macros,
about 66,600 cells, full scan, March C- memory BIST and an IEEE 1149.1 TAP.

![Routed layout of run r20 after its closing swap: the macro row along the north edge, the 64x64 macros in stacks of two, the datapath band below, the descriptor pins along the west edge](runs/r20/layout.png)

Run r20 (runs/r20.rst) is the layout of the head's RTL and flow: every stage up to the first ECO round as `make eco`
made it from an empty build folder at commit 7f61a93 (run r19), the second ECO round at commit f120a1e, the closing
swap at commit 6f52ccb, and the views, sign-off and the project's checks at 6f52ccb. Sign-off reads **SIGNOFF PASS**
on it (29 checks passed; frozen, antenna, levels, faults and record not applicable), and every project check beside it
passes: the clock report, SLVT share, scan report, scan flush, xcheck, `ir-bist` and the register map. The floorplan
utilization stays open (see Open), so the block is signed off by the command with that one project item open.

r20 carries two mends of r18's design, each with a failing case named in its commit and in runs/r19.rst. A request at
E searches with the ages that its own move of E leaves, so a request that relearns E a whole PSN turn past a slot is
no longer attributed to it. A lockup latch sits on every chain link between clock-tree branches, a branch being the
subtree below one net of the last level of a trunk tap's balanced tree; each ECO round decides the rule again on its
own tree, and the scan report fails on the final netlist where a latch is missing. The mends of r18 (slot expiry,
SEND with Invalidate, FLUSH and ATOMIC WRITE as requests, the two-edge input-ready rule and BIST results kept until
the next run) stand. r20 also mends two flow faults that r19 met: a net that an ECO round's restart left without a
global route now gets one of its own, and a closing swap of threshold voltages on the routed layout repairs the last
setup misses without routing again (runs/r20.rst).

## Targets

Layout and sign-off figures come from run r20 (runs/r20.rst): sign-off's whole run of `make signoff` at commit 6f52ccb
on the layout of the closing swap, with the own checks beside it, unless marked. Bench figures are from the bench at
the head, whose throughput, latency and BIST figures equal those that r20's sign-off run read with the bench of its
commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock | 1.0625 GHz (0.941 ns) | setup +6.1 ps at SS on register paths, from `descriptor_buffer.head_select[8]` to `m_axis_tdata[466]`; +7.8 ps from the sequence macro's read data to `newest_span[20]` (an estimate, as the SRAM views are typical only); every mode and corner passes; extracted, 5% OCV | signoff, r20 |
| Hold at SS, TT and FF, every mode | 0 or more | +4.9 ps at FF on register paths; +5.4 ps into the sequence macro's write data; +6.4 ps at the ports | signoff, r20 |
| Throughput | 1 descriptor per cycle | 1.000 | bench `test=workload` |
| Latency | 12 cycles or fewer | 11; in every run each descriptor accepted with the writer ready leaves within 12 cycles, and `s_axis_tready` follows the two-edge rule of the specification at every judged edge | bench `test=workload`; every bench run |
| BIST through the TAP | under 50,000 core cycles | 10,797, with every macro passing, in the final routed netlist driven through the TAP | bench `test=mbist`; signoff `gatesim`, r20 |
| Insertion delay, skew | 350 ps, 80 ps | 311.0 ps and 57.5 ps at SS, 253.1 and 50.6 at TT, 225.4 and 49.6 at FF, in every mode, SRAM clock pins counted | `make clock-report`, r20 |
| Clock-pin slew | 60 ps | 54.0 ps at TT, worst at `lookup_pipeline.p1_region_length[37]_reg/CLK`; none of 15,554 clock pins over | signoff `clocks`, r20 |
| SLVT share | 25% of cells or less | 2.8% of the final netlist's 78,442 cells | `make slvt-share`, r20 |
| Utilization | 53% at a 2:1 outline | **54.17% at the floorplan, open** (r18, r20 and CI); die 282.42 x 141.21 um, fixed at RTL freeze | floorplan check |
| Scan | 16 chains within one flop | 16 chains of 956 or 957 flops, 58 lockup latches (31 on the 31 links between clock-tree branches, 27 on links short of the hold margin), traced and flushed (1,037 bits a chain) in the final netlist | `make scan-report`, `make scan-flush`, r20 |
| Static IR drop | 2.4% at the worse workload's power | 1.53% VDD (10.7 mV), 1.70% VSS (11.9 mV) at 148.6 mW of sustained traffic; 1.49% VDD and 1.66% VSS at the all-macro BIST workload's 133.9 mW | signoff; `make ir-bist`, r20 |
| DRC | no class beyond a stock block's | DRC deck passes on sign-off's sampled windows; routing: 0 of 79,320 signal nets open, no short or rule violation | signoff, r20 |
| Slew | 0.32 ns | 0.288 ns worst, at SS | signoff, r20 |
| Coverage | 90% of lines and branches | 100% (896 of 896) and 99.5% (401 of 403) with the bench at the head; 99.8% and 97.0% on r20's bench | signoff function checks at the head; signoff, r20 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | signoff, r20 |
| Cells | 65,000 planned, 100,000 ceiling | 66,685 synthesized, 78,442 in the final netlist | signoff; `make slvt-share`, r20 |

Exit criterion 2 (scan) stands on the final netlist of r20: 16 chains of 956 or 957 flops with 58 lockup latches,
traced by `make scan-report` and flushed by `make scan-flush`. Exit criterion 3 (BIST) stands on the same netlist: sign-off's gatesim runs `test=mbist` on it, driving the TAP, and every macro passes after 10,797 core cycles.
The SRAMs have typical views only, so their timing at SS and FF, the power and the IR drop are estimates.

## Status

Closed: the interface specification, the design plan with its derived sizes, the design review table, the register map
and the integration notes (all under doc/), the two protocol models (`make model`), the full RTL, the bench and
reference model, coverage and mutants, the constraints of all five modes, the flow from RTL to GDS with its ECO
rounds and closing swap, and the hand-off package (`make views`, see below). On r20 sign-off reads SIGNOFF PASS and
every project check passes, and runs/signoff.csv is r20's record. signoff/pending lists one item, the floorplan
utilization.

Open:

- Utilization: the floorplan check reads 54.17% on r18 and on r20's floorplan (r19's) against 53% +-1% (`floorplan.utilization` in
  signoff/pending). The RTL changes since the outline was fixed at RTL freeze add 250 um2 of synthesized logic
  (18,101.6 to 18,351.9 um2), most of it one 24-bit compare for each of the 16 window slots to expire them, and the
  outline stays as it was fixed. The check prints the item as open and passes while that row stands.
- ECO setup repair leaves `scan_mode` free, so it also works on paths that no sign-off mode has (runs/r9f.rst).
- OpenROAD's timing repair in an ECO session stops with RSZ-0074 on a net whose global route, as the session builds it
  from the stored wiring, reaches only some of its pins (net14193 on r11's layout, net17226 on r12's first round). The
  round then starts again with the net's wires removed, and a net that no repair of the new session touches gets a
  global route of its own before detailed routing; the cause inside the tool is not found. It did not arise on r13,
  r14 or r18; on r19 and r20 it arose on `net13867` in the second round, which r19's flow left unrouted and r20's
  routed.
- The closing swap judges setup alone. It prints hold before and after (+4.88 ps in the flow's timing on r20, the same
  both times) but does not stop on a loss, and sign-off's hold check is what judges its result. Its swaps are chosen
  on the last round's extraction and made on that same wiring, so the extraction after it differs only in the pins
  of swapped cells.
- The P1 row path into the window macros' read addresses, the worst path of r8e, was met by the ECO's sizing, not at
  its cause: a register for the row would need the lowest-hit pick in P0 or one more cycle of latency (runs/r9.rst).
  The mbist path into `newest_span` (-2.1 ps on r8e) was met the same way. On r18 the row path reads +14.6 ps at SS
  in sign-off's functional timing table.

The RTL is frozen (see the specification's section on the outline and bumps): the die is 282.42 um by 141.21 um, the
outline at which the netlist of the RTL freeze filled 53% of the core at 2:1, with 15 VDD bumps at (25 + 50i, 25 + 50j)
um and 10 VSS bumps at (50 + 50i, 50 + 50j) um. Later RTL changes need a reason from a report, a review or a failing
test; those of commits 209a13e and 22c7dde each have a failing case, named in runs/r18.rst, and so has that of
commit 340bd55, named in runs/r19.rst. The flow changes after r19 (commits f120a1e and 6f52ccb) have their failing
cases in runs/r20.rst.

Known weaknesses: in the bench's `test=review`, the last start PSN of the array that `case_psn_turn` and
`case_relearn_expiry` take is written as `random32()` inside an array literal, which Verilator 5.046 never calls, so
that start is 0 and repeats the first; the cases run at six distinct starts, not seven. One of the 30 and two of the 20 control mutants survive in the default draw (sign-off's function
checks of r9g2's, r13's, r14's, r18's and r20's runs). Mutant 13, the collar's all-ones reduction stuck at 1, survived on r8e3 and is now caught
by a BIST run with stuck-at-0 defects. The three survivors change a register that no port can show under the inputs
that the specification allows, for the reasons in the table below, and none of them changed a port in a comparison of
every port in every cycle of all ten runs of the time, with and without the mutant. That is an argument with
evidence, not a proof, and sign-off's own proof of each ran out of time.

| Mutant | Change | Why no port shows it |
|---|---|---|
| 28 | The QP match enable (rtl/qp_match.v) is forced, so descriptors other than packets, and idle cycles, match the one-hot of descriptor bits 21:16 as a QP write or read does. | The row that this selects reaches the sequence and window macro read addresses while their read enables are low, and row compares whose results only that descriptor uses. It tracks nothing and writes nothing. One hit never sets multiple-match, the row-clear write needs a QP write, whose match is unchanged, and the QP read data reach a reply only for a QP read. |
| 96 | The P7 region-write flag (rtl/lookup_pipeline.v) is set in reset. | It gives a record-valid pulse two cycles after the reset ends, when no descriptor can be in P9. The descriptor buffer loads a record, or passes it to the head, only for a descriptor in P9. |
| 109 | Store bank 2 (rtl/sram_256x128.v) is enabled whenever the BIST engine holds the macros. | The engine holds them without an operation only after its last read and until the request drops. The extra reads of address 255 are not compared, since the collar needs a read operation, and the pipeline is empty and held meanwhile, so no descriptor takes their data. |

Two one-line faults outside the default draw are caught by cases of their own. A compare of the request PSN against
E in rtl/seq_tracker.v that takes a distance of exactly 2^23 as not behind lets a positive response 2^23 behind E clear
the request flag: `case_half_turn_response` in `test=review` answers a READ of 2^23 packets at its own PSN, on the
next cycle (the P4 copy's compare) and after the pipeline has emptied (the stored row's compare), then sends a SEND
one PSN later, which must be retransmitted, and a WRITE at E, which must take the next slot. Pause-DR given Shift-DR's
code in rtl/jtag_tap.v shifts during a pause: `check_pauses` in `test=mbist` reads IDCODE and BYPASS whole through
shifts that stop in Pause-IR and Pause-DR for one edge and for several, and the bench checks TDO's enable before every
TCK edge. The bench built with each fault fails: with the copy's compare at 2^23 + 1 on both next-cycle cases, with
the stored row's compare at 2^23 + 1 on the case after the pipeline has emptied, and with Pause-DR at code 2 on
`tap_tdo_en is 1 in TAP state PAUSE_DR` and the IDCODE and BYPASS reads. Both cases have run on the RTL only:
sign-off's gatesim of r20's netlists ran the bench of commit 6f52ccb, which lacks them.

Coverage misses 2 branches, both in the TAP's next-state logic (rtl/jtag_tap.v): Capture-DR and Capture-IR left with
TMS high, straight to Exit1, which the bench's TAP sequences never do. At the message model's size slot expiry lowers W in reachable
states but never changes what a search finds, so removing it from the model fails no property; expiry rests on the
bench's directed cases and the reference model. The scan-mode reset case reads the specification as stating
that the core is in reset from the first edge while `scan_mode` is high and `rst_n` low. The flow inserts no port
buffers; the ECO stage buffers each port that meets logic. The SRAMs have typical timing views only, so paths that
touch them are estimates at SS and FF. Sign-off's DRC ran on 87 of the die's 435 windows. The SDC sets no clock-path
slew limit, so no clock slew script is needed; sign-off's own clocks check judges clock-pin slew, at TT. The ir check's power
counts each SRAM's Liberty power and power.macro_mw together, which is the command's documented reading of that key;
the drop at the requirements' 43 mW of macro power alone was not computed. An ECO round routes every signal net again
(`ECO_ROUTE = full`); on r20 the two rounds took 25 and 27 minutes at 14 threads. With `ECO_ROUTE = incremental` the detailed router
still builds a worker on every tile in its first two iterations, so on run r16 a round with 14 nets to route took 55
minutes at 3 threads, for half the CPU time of a full round (runs/r16.rst); no incremental round has been made at 14
threads. Holding every other net as special wiring stopped the router (DRT-0053). When incremental routing stops with
DRT-1231, the round clears the nets around the named cell and routes again (r9f). The router
also leaves 68 or 69 violations of its own beside supply straps on M3 and M4 after r9's first round, both when it
routed every signal net again (r9e) and when it routed incrementally (r9f); their cause is not found. Setup repair in
an ECO round does not rebuffer, and it holds `scan_en` low but leaves `scan_mode` free as the flow SDC does, so it
also repairs paths from `scan_mode` that no sign-off mode has: on r9f's first round, the flow SDC's worst path (-61.8
ps at SS) runs from `scan_mode`, while with both held low the worst is +6.3 ps. The tree script moves SRAM clock
buffers up onto second-level tree nets when they run late; on r7e one such net carried 57 fF with 0.35 ns of slew and
set the worst setup path. Once the extraction is read, `repair_design` weighs its fixes on wire-load models
(EST-0027), so the ECO rounds judge slew on the extraction with a script of their own, which upsizes a driver or,
where the flow may use no larger cell, buffers it once; after a buffer went in, the driver still read its old slew,
for a reason not found (runs/r9f2.rst). A whole sign-off run from a clone compares the lock only where the clone
stands beside the lock's folder; r8e's clone did not. CI runs the function checks and the flow side by side. A run of
`.ci/run` in a fresh clone of commit 7542cc9, with an empty HOME and `THREADS=2`, passed in 622 s.

The TAP has the standard controller, BYPASS and IDCODE, but no boundary-scan register and no EXTEST, SAMPLE or
PRELOAD, and code 0000 selects BYPASS. BIST_STATUS gives each macro a fail bit and a first failing address; a macro
passes when DONE is set and its fail bit is clear, so there is no separate pass bit. The register map gives both.

## Release 1.0

Release 1.0 is the hand-off package of run rel1 (runs/rel1.rst): `make signoff SIGNOFF_FLAGS=--release` in a clean
clone of commit 8fd2dd0 beside the lock's folder, from an empty build folder at the flow's 8 threads, with
`signoff run signoff/kielder_mra.toml -D build=build/kielder_mra/eco2 --release` last. It took 6 h 56 min. Every
stage gave r9g2's databases again, byte for byte (the SPEF and GDS differ only in their dates), so the package's LEF
and Liberty models equal the views committed at 8fd2dd0, as sign-off's rebuilt check showed. Sign-off with the release bars reads SIGNOFF PASS (30 checks passed, the record check among them; frozen, antenna, levels and faults not applicable). The project's clock
report fails on insertion delay (391.5 ps at SS against 350 ps), so `make signoff` exited 1 and the block is not signed
off. The package is handed off as the best routed layout, with that item open.

| Item | State |
|---|---|
| Function: bench, coverage, mutants, gatesim of the final netlist | closed (rel1) |
| Setup, hold, slew, clock-pin slew, IR, routing, DRC on sampled windows, LVS as far as the kit allows | closed on rel1 (SIGNOFF PASS with the release bars) |
| Insertion delay at SS | open on rel1: 391.5 ps (as r9g2) against 350 ps; met on runs r13, r14, r18 and r20 (311.0 ps at SS on r20), whose packages are not named releases |
| Hand-off package and its views check | closed on rel1 (`make views`; the rebuilt check passed in its sign-off run) |
| Register map, scan definitions | closed |
| Integration notes | closed; their figures are now r20's, so they no longer describe rel1's package, whose own figures are r9g2's (runs/rel1.rst) |
| Release run from an empty build folder | made (rel1, commit 8fd2dd0) |

Run r15 (runs/r15.rst) was a second release run: `make signoff THREADS=12 SIGNOFF_FLAGS=--release` from an empty
build folder at commit d931ba6 read SIGNOFF PASS with the release bars, with every own check passing, on r14's layout.
Its package was not named a release. The RTL at the head differs from both (commits 209a13e and 22c7dde), and so does
the flow at the head from 8fd2dd0's, in the clock tree, the ECO rounds, the pin spacing, the hold cells and the lockup
latches, and r20's flow adds the closing swap. The committed views are r20's. A second whole `make signoff THREADS=14 SIGNOFF_FLAGS=--release` on r18's layout, at
commit 16ebc69, read SIGNOFF PASS with the release bars (30 checks passed, record 18 of 18 against runs/signoff.csv)
with every own check passing (runs/r18/signoff_release.txt). Sign-off does not judge the project's own pending row, so
the floorplan utilization stays open beside it. r18's package has not been named a release.
The package's contents are listed under Hand-off package below. `make signoff` rebuilds every stage, the package and
the sign-off run from committed files, and `make views` rebuilds the package alone from a finished layout.

## Use

`signoff` is the project's sign-off command and a required tool, with Yosys, OpenROAD, KLayout, Verilator and Icarus
Verilog as installed on the machine, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on it, and the floorplan check |
| `make model` | both Murphi models (needs Debian's rumur); not in CI |
| `make place` | synthesis, floorplan, power grid, scan and placement in build/kielder_mra |
| `make finish` | the flow to GDS, the final netlist and SPEF |
| `make eco` | the ECO rounds (`ECO_ROUNDS`, 2 by default), each on the layout of the round before with its extraction: leaf clock buffers moved to their registers and far registers given clock buffers of their own, port buffers, slew and setup repair, slew judged again on the extraction, hold repair, the trunk laid again, every signal net routed again along the kept global routes (`ECO_ROUTE=full`; `incremental` routes only the changed nets) and the GDS, in build/kielder_mra/eco and eco2; then the closing swap (`ECO_SWAP=1`), setup repair by threshold voltage alone on the last round's routed layout and extraction, with no routing, and its GDS, in build/kielder_mra/swap |
| `make signoff` | everything from a clean checkout to the closing swap's GDS, then `views`, and the whole sign-off run with `clock-report`, `slvt-share`, the scan and reset checks, `ir-bist` and `register-map` beside it, each into its log under build/signoff/logs |
| `make views` | the hand-off package of the signed-off layout (`FINAL`, by default the closing swap's folder) in its folder package/; `RUN=` names the run in its manifest |
| `make views-commit` | `make views`, then copies its LEF and Liberty models to views/ |
| `make ir-bist` | sign-off's power and ir checks with the all-macro BIST workload |
| `make clock-report` | insertion delay and skew of `core_clk` at SS, TT and FF in every mode, SRAM clock pins included |
| `make scan-report` | traces every scan chain of the netlist (`NETLIST=`, by default the final one) and compares it with the final layout's hand-off `scan_chains.txt`, which the clock-tree stage writes when it reorders the chains, each ECO round writes again with the latches that it adds, and the closing swap copies |
| `make scan-flush` | shifts a pattern through all 16 chains of the netlist in Icarus Verilog, with cell models made from the kit's Liberty |
| `make xcheck` | resets the RTL, and the netlist when there is one, and fails on an unknown control output |
| `make register-map` | compares every code, length and bit position of doc/register_map.rst with the RTL |
| `make check-floorplan` | the floorplan and scan targets on the placed design (utilization, outline, macros, channels, halos, pins, routing layers, chains); a failing item that signoff/pending lists as `floorplan.ITEM` prints OPEN and does not fail the check |
| `make check-floorplan-fault`, `scan-report-fault`, `scan-flush-fault`, `xcheck-fault`, `register-map-fault`, `views-check-fault` | run each check on a spoiled copy of its input, which it must reject |

Make `build` a link to a folder under /var/cache before a long run. Stages rerun when the content of their inputs
changes.

## Hand-off package

`make views` builds the hand-off package from the layout that is signed off, `FINAL` (by default
the closing swap's folder), into the folder package/ beside it. The package sits with its layout because sign-off's
rebuilt check finds it through the same build variable that names the layout. MANIFEST lists every file with its
SHA-256, and names the commit, whether tracked files had uncommitted changes, the run (`RUN=`, written as `unnamed`
when it is not given) and the layout folder.

| File | Holds |
|---|---|
| kielder_mra.gds | the block's GDS, a copy of the layout's 6_final.gds |
| kielder_mra.lef | the abstract: size, signal pins on their edges and layers, VDD and VSS on M9, obstructions over every layer in use |
| kielder_mra_ss.lib, kielder_mra_tt.lib, kielder_mra_ff.lib | Liberty timing models: setup and hold at the inputs and clock-to-output at the outputs against `core_clk` and `tck`, clock latency, pin capacitances and the die area |
| kielder_mra_view.sdc | the SDC of clocks, case analysis and port budgets that the models are written and checked under |
| kielder_mra.v, kielder_mra_pg.v | the final netlist without supply pins and without the cells that have no function, and the netlist with VDD and VSS on every cell, all cells kept |
| kielder_mra_ss.spef, kielder_mra_tt.spef, kielder_mra_ff.spef | sign-off's extraction of the layout |
| constraints/ | the SDC of every mode, copied from the repository |
| clock_insertion.txt | `core_clk` latency at SS, TT and FF in func mode, from the project's clock report |
| scan_chains.def, scan_chains.txt | the 16 chains traced through the final netlist, as a DEF SCANCHAINS section and as a table of ports, lengths, flops and lockup latches in order, with `scan_mode` and `scan_en` for shift |
| views_check.txt | the models against the netlist at every port, and the abstract's pins |

The models are written from tap.sdc, the functional mode in which the TAP also runs, so that the TAP ports have arcs
too. Each corner has an OpenROAD session of its own, because with several corners loaded the fast model gets the slow
corner's clock-to-output. The view SDC keeps the clocks, the mode's case analysis and its port budgets, without the
budgets' reference pins. It leaves out drivers, loads, derates and exceptions, which the parent applies:
write_timing_model counts a driving cell or a load into the arcs, and an exception that ignores clock latency can't
hold on a model whose arcs include that latency. The models rest on the finish stage's SPEF, which equals sign-off's
own extraction of the same database but for its date line (run r8e2). The SRAMs have typical views only, so the
SS and FF models are estimates wherever a port path meets an SRAM. The mode SDCs source sign-off's port-budget helper
(/opt/signoff/sdc.tcl), which an integrator who reads them needs too.

The check in views_check.txt times every port under the view SDC at each corner twice: on the netlist with its SPEF,
and in OpenSTA on the model alone, in a wrapper with the block's ports. Setup at every port and hold at every input
must agree within 1 ps (`VIEW_TOLERANCE_PS`). The model's clock-to-output arcs hold the latest arrival alone, so hold
at an output reads better on the model than on the netlist. The check allows 30 ps there (`VIEW_OUTPUT_HOLD_PS`), and
the parent must time hold at the block's outputs with the margin that views_check.txt gives for each corner. The
check also fails on an abstract pin that is not on the die's edge, a port without a pin, VDD or VSS off M9, a missing
file or an unparsed line. `make views-check-fault` gives it a copy of the TT model with one setup arc 20 ps longer,
which it must reject.

On r8e the models agree with the netlist within 0.01 ps in setup at every port and in hold at every input, at all
three corners. Hold at the outputs reads up to 25.2 ps better on the SS model, 17.6 ps on TT and 13.6 ps on FF (all
on `m_axis_tdata[172]`). From nothing, `make views THREADS=2` took 52 min, 41 of them in sign-off's parasitics run;
with sign-off's SPEF already at hand, `make views -j 2` took 5 min 41 s, most of it in the three model sessions
(100 s each) and the three clock report sessions.

`make views-commit` copies the abstract and the three models to views/. Sign-off's rebuilt check compares them with
the package of its own run, so `make signoff` builds the package before the sign-off run. The committed views are
r20's (commit e81c4c1; the package of r20's sign-off run, at commit 6f52ccb, gave the same files). On r20 the models
agree with the netlist within 0.01 ps in setup at every port, and hold at the outputs reads up to 23.9 ps better on
the SS model, 18.2 ps on TT and 15.6 ps on FF (all on `m_axis_tdata[234]`, views_check.txt of r20's package).

## Layout of the repository

| Folder | Holds |
|---|---|
| rtl/ | the Verilog, one module per file |
| tb/, model/ | the top-level bench, the reference model, the macro models and the Murphi models |
| constraints/ | SDC by mode, clock and interface |
| flow/ | one Tcl script per stage, and their make rules |
| scripts/ | the project's own checks and generators |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| views/ | the LEF abstract and Liberty models, as `make views-commit` copies them from a package |
| doc/ | specification, plan, review table, model check, register map, integration notes |
| runs/ | the table of runs, their records and report excerpts |
| tests/cases/ | test inputs written by the project |

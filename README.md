# Yawl-DLOG

Yawl-DLOG is the dirty-page log writer of a CXL type-2 accelerator. It takes two
write-record streams (coherent and DMA), keeps the 8-page groups that they dirty
in a front coalescer and a two-bank filter of 128 sets by 4 ways, turns evicted
groups into 64-bit range and group records and writes them, eight to a 64-byte
line, to a host ring. The block is one flat level, `yawl_dlog`, in ASAP7 at
1.0 GHz, with ten SRAM macros and about 50,000 placed standard cells. The chip
instantiates it twice.

![routed design of run fourth-pass, units in colour](runs/fourth-pass-route.png)

The RTL was frozen at commit 1a2ee57, with the outline of run second-pass: a die
of 225.18 x 150.12 um (bounding rectangle 33,804 um2) whose L-shaped core is
24,547 um2, at 51.96% utilization. One change followed, with a sign-off report
as its reason, at commit 855dce0: `log_ready` and the record ports no longer
reach a clock-gate enable (doc/spec.rst, RTL freeze). The outline did not change.

The design is **not signed off**. Run fourth-pass, `make signoff` from a clean
checkout of commit 78b4fcc with later flow commits pulled in before the stages
they touch (up to 8aea21c; `runs/fourth-pass.rst` says which), ended in
SIGNOFF OPEN: 26 groups passed, and slack and clocks are open on the two rows
of `signoff/pending`. Both misses lie on the ring writer's output register,
whose clock branch arrives about 70 to 85 ps before the port registers' mean:
setup from `log_ready` (-6.8 ps, three attempts made) and port skew (68.1 ps
against 50, two attempts, since it passed in run third-pass). The hold, clock
slew and port buffer misses of run third-pass are fixed at their causes. The
kit-update ECO ran on this database up to its route stage; it has no routed
database, checks, views or sign-off run yet, so there is no release 1.0.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV, func and shift | WNS >= 0 | -6.8 ps on 23 endpoints (`log_ready` to `log_data` D), TNS -41.4 ps; shift +116.4 ps | run fourth-pass, sign-off |
| hold at SS, TT and FF | >= 0 | +7.3, +7.0 and +4.9 ps | run fourth-pass, sign-off |
| static IR drop per rail | <= 2.5% | 2.38% (16.7 mV) on VSS, 2.07% on VDD | run fourth-pass, sign-off |
| clock slew at TT, port skew | 60 ps, 50 ps | 43.0 ps; 68.1 ps at SS on 58 output-register bits | run fourth-pass, sign-off |
| slew at pins, port buffers | 320 ps, every port | pass | run fourth-pass, sign-off |
| DRC classes beyond a stock block's | none | none | run fourth-pass, sign-off |
| LVS, routing, equivalence, crossings, gate-level simulation, power | pass | pass (121.8 mW) | run fourth-pass, sign-off |
| SLVT share of cells | <= 32% | 12.36% | run fourth-pass, `make slvt` |
| clock skew over every register of `clk` | (own figure) | 159.5 ps at SS, 118.6 ps at TT | run fourth-pass, `make clock-report` |
| throughput, two streams on two banks | >= 2000 records per 1000 cycles | 2000, and 2000 with groups with gaps | bench runs test=workload and test=gap_groups |
| write accepted to recorded in the coalescer | <= 5 cycles | 4 (5 for the second event of a group-crossing record) | `make probes` |
| same-set forward-and-merge | 1 cycle | 1 | `make probes` |
| utilization of the L at the floorplan stage | 52% | 52.19% | run fourth-pass, `make check-floorplan` |
| placed standard cells | about 50,000 | 49,236 after synthesis, 63,177 after routing (taps and fill aside) | run fourth-pass |
| kit update ECO | no banned cell, <= 20% of cells changed | not finished; 4,380 banned instances swapped and 3,784 cells changed (about 6%) before routing, setup -8.2 ps at SS after its repair | run fourth-pass, `make eco` (stages swap and repair) |

The table is current at commit 8aea21c, from which run fourth-pass's later
stages ran; the commits after it change only the documents and the pending
list.

The bench (twelve runs with the chained directed tests, one of them the drain on a full ring with a host that reads `CNT_LINES`), coverage (100% of 892
lines and 341 branches, two exclusions with reasons) and mutants (30 of 30, and
19 of 20 in control logic, survivor analysed in `runs/verification.rst`) pass
under `signoff run --only lock,design,bench,coverage,mutants`, which CI runs.

## Contents

| folder | what |
|---|---|
| rtl/ | SystemVerilog, one module per file; `yawl_dlog` is the top |
| tb/ | self-checking top-level testbench (twelve runs) and simulation models of the macros and clock gate |
| model/ | reference model, window-case generator and Murphi models |
| tests/ | generated bench cases and the latency probes |
| constraints/ | SDC by mode (`func`, `shift`) and the shared interface budgets |
| flow/ | OpenROAD-flow-scripts configuration and the Tcl hooks for every stage |
| scripts/ | project checks (floorplan, scan, SLVT share, hand-off LEF) and hand-off views |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | run table and run records |

## Tools

The project needs the machine's sign-off command `signoff`, OpenROAD-flow-scripts
in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, Python 3 and, for `make model`, Debian's `rumur`.
Only `SIGNOFF PASS` from `signoff run signoff/yawl_dlog.toml` counts as signed off.

## Use

| command | does |
|---|---|
| `make test` | the CI test: window cases, `signoff --only lock,design,bench,coverage,mutants`, latency probes, the four-state reset simulation, the flow through placement with its floorplan, constraint and supply checks, and `signoff --early` on the placed database |
| `make signoff` | every stage to GDS, the project's own checks on the final database, the hand-off views and the whole sign-off run with `--record`; then the kit-update ECO on that database, its own checks and views, and its sign-off run with `--record` |
| `make synth floorplan place` | the flow stage by stage into `build/flow` |
| `make check-floorplan` | floorplan and scan rules on the placed database (`PLACED_ODB=` for another one) |
| `make cts global-route detailed-route finish` | the later stages, each from the database of the one before; `detailed-route` ends with the repair on extracted wires |
| `make route-repair` | that repair alone, from the router's database, followed by `route-eco` |
| `make route-eco` | clock buffers for slew at TT, delay buffers on the early clock branches of the port registers of `clk` at SS, setup repair at SS and hold repair at SS, TT and FF after detailed routing, with only the new and resized cells legalized and their nets routed again |
| `make probes` | latency probes on the RTL |
| `make xstate` | four-state reset simulation in Icarus |
| `make scan-sim` | shift through every scan chain of the final netlist |
| `make slvt` | SLVT share of the final database |
| `make handoff` | GDS, LEF with the L outline (read back), netlist, SPEF, SDC by mode and a Liberty view for each mode and corner, into `build/handoff` |
| `make macro-paths` | worst paths at the regfile and staging macros, slow corner |
| `make clock-report STAGE=6_final` | insertion delay and skew of each clock over every register, at SS and TT, by clock-gate branch |
| `make gate-paths` | worst setup paths from the control inputs to clock-gate enables |
| `make route-picture` | the picture above, from the final DEF |
| `make eco-kit eco-banned eco-baseline` | the updated kit into `build/eco/kit`, the banned-instance check, and timing of a routed database with both kits |
| `make eco` | the kit-update ECO on the frozen final database in stages (swap, repair, route, finish), each writing a database into `build/eco/flow` |
| `make eco-checks` | banned instances, cells changed against the 20% budget, macros and grid unchanged, and SLVT share, on the ECO's database |
| `make eco-handoff` | the hand-off views of the ECO into `build/eco/handoff` |
| `make model` | Murphi models (outside CI) |
| `make cases` | regenerate `tests/cases` from the reference model |

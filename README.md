# Yawl-DLOG

Yawl-DLOG is the dirty-page log writer of a CXL type-2 accelerator. It takes two
write-record streams (coherent and DMA), keeps the 8-page groups that they dirty
in a front coalescer and a two-bank filter of 128 sets by 4 ways, turns evicted
groups into 64-bit range and group records and writes them, eight to a 64-byte
line, to a host ring. The block is one flat level, `yawl_dlog`, in ASAP7 at
1.0 GHz, with ten SRAM macros and about 50,000 placed standard cells. The chip
instantiates it twice.

![routed ECO of run sixth-pass, units in colour](runs/sixth-pass-eco-route.png)

The RTL was frozen at commit 1a2ee57, with the outline of run second-pass: a die
of 225.18 x 150.12 um (bounding rectangle 33,804 um2) whose L-shaped core is
24,547 um2, at 51.96% utilization. One change followed, with a sign-off report
as its reason, at commit 855dce0: `log_ready` and the record ports no longer
reach a clock-gate enable (doc/spec.rst, RTL freeze). The outline did not change.

## Release 1.1, in progress

Release 1.1 rebuilds the clock tree of `clk` and runs the kit-update ECO again
on the new final database. It is not built yet: the frozen design and the ECO
are signed off only as release 1.0 (below). The new tree was judged on trial
runs of the tree and global-route stages from one placed database
(`runs/clock-tree-trial.rst`):

- Each clock gate of `clk` drives its registers through two levels of its own,
  a driver at the gate and a leaf buffer for each group of up to 16 nearby
  registers, and gates with more than eight leaves are copied by region. The
  tree builder makes only the tree above the gates.
- The scan chains are stitched again after the clock tree, within leaf
  branches and clock gates where location allows
  (`runs/scan-restitch-trial.rst`).
- Every repair session reads the constraints after its parasitics, so that
  the port budgets count from the register that sign-off picks.

| figure, global-route stage | release 1.0 flow | release 1.1 flow | target |
|---|---|---|---|
| `clk` mean insertion at SS | 505.9 ps (tree stage) | 374.9 ps | at most 350 ps at the final stage |
| `clk` skew at SS over every register | 158.2 ps (tree stage) | 101.5 ps | at most 60 ps at the final stage |
| hold cells | 8,351 | 1,627 | at most 3,000 |
| standard cells | 63,140 | 54,361 | |
| setup and hold WNS in the flow | -35.8 ps at SS, -43.6 ps at FF | +0.7 ps at SS, +8.7 ps at FF | |

The same trial went on to the final stage: `clk` insertion at SS of 355.3 ps
(mean) with 163.1 ps of skew, and 2,010 hold cells. The post-route clock trim
raised the latest branch from 419.0 to 472.9 ps, and the flow's own report
shows setup and hold misses (-16.4 ps at SS, -19.5 ps at FF). Sign-off was not
run on it.

The 85 `PDN-0110` warnings of the floorplan stage are explained in
`runs/grid-notch.rst`; the grid was left as it is.

## Release 1.0

Release 1.0 is built from commit 4cceb2d; the commits after it change only
documents and the sign-off record `runs/signoff.csv`. Its sign-off rests on run
seventh-pass: `make signoff` from a clean checkout of commit 0fef398 on an
empty build folder, at 8 threads, with the ECO commits bddb053 and 4cceb2d
pulled into the checkout before its ECO started, so that the checkout held the
tree of 4cceb2d (`runs/eco.rst`, `runs/runs.rst`; the `--release` output is in
`runs/release-1.0.rst`). Both configurations ended in SIGNOFF PASS with
`--release` on that build.

- The frozen design is **signed off**: `SIGNOFF PASS yawl_dlog: 28 passed`
  with `--record`, with the figures of runs fifth-pass and sixth-pass, and
  `signoff run signoff/yawl_dlog.toml --release` ended in `SIGNOFF PASS
  yawl_dlog: 29 passed`. There is no pending row.
- The kit-update ECO is **signed off**: in the same run, `make eco`, `make
  eco-checks`, `make eco-handoff` and `signoff run signoff/yawl_dlog_eco.toml
  -j 12 --record` ended in `SIGNOFF PASS yawl_dlog-eco: 29 passed`, with the
  figures of the trial on run sixth-pass's checkout (`SIGNOFF PASS
  yawl_dlog-eco: 30 passed`). `signoff run signoff/yawl_dlog_eco.toml
  --release -j 14`, on the same build, ended in `SIGNOFF PASS yawl_dlog-eco:
  30 passed` (not applicable: antenna, rebuilt, levels, faults).
- Both configurations' project checks passed: floorplan and scan, scan shift
  simulation, four-state reset, SLVT share, latency probes and hand-off LEF for
  the frozen design; banned instances, cells changed, frozen macros, pins,
  outline and grid, and SLVT share for the ECO. `make handoff` and
  `make eco-handoff` built both sets of views.

What is open: mutant 109 survives (analysed in `runs/verification.rst`); the
hold margin at FF is +1.0 ps on the frozen design and +2.8 ps on the ECO, which
`doc/integration.rst` asks the chip to check.

The locked limits set `cells = 100000`, twice the planned 50,000 cells, as the
bound of sign-off's check `size`, which allows up to 1.5 times that setting. The
design has 49,236 synthesised cells.

| target | limit | frozen design | ECO | source |
|---|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV, func and shift | WNS >= 0 | +14.5 ps in func (`log_ready` to `log_data` D), +117.9 ps in shift | +2.9 ps in func, shift passed | runs fifth-pass and sixth-pass, sign-off |
| hold at SS, TT and FF | >= 0 | +9.0, +4.1 and +1.0 ps | +0.2, +4.7 and +2.8 ps | sign-off |
| static IR drop per rail | <= 2.5% | 2.38% (16.7 mV) on VSS | 2.38% (16.7 mV) | sign-off |
| clock slew at TT, port skew | 60 ps, 50 ps | 42.3 ps; 22.2 ps at SS | 48.3 ps; 24.3 ps | sign-off |
| slew at pins, port buffers | 320 ps, every port | pass | pass | sign-off |
| DRC classes beyond a stock block's | none | none | none | sign-off |
| routing | no marker | pass | pass (after the scripted wire edit of `eco_5_drc`) | sign-off |
| LVS, equivalence, crossings, gate-level simulation, power | pass | pass (121.9 mW) | pass (122.0 mW) | sign-off |
| SLVT share of cells | <= 32% | 12.34% | 10.35% | `make slvt`, `make eco-checks` |
| banned cells after the kit update, cells changed | none, <= 20% | 4,380 banned | none; 8.23% changed, macros, pins, outline and grid unchanged | `make eco-banned`, `make eco-checks` |
| clock skew over every register of `clk` | (own figure) | 118.8 ps at SS, 89.9 ps at TT | 129.1 ps (sign-off's figure) | `make clock-report`; sign-off |
| throughput, two streams on two banks | >= 2000 records per 1000 cycles | 2000, and 2000 with groups with gaps | same RTL | bench runs test=workload and test=gap_groups |
| write accepted to recorded in the coalescer | <= 5 cycles | 4 (5 for the second event of a group-crossing record) | same RTL | `make probes` |
| same-set forward-and-merge | 1 cycle | 1 | same RTL | `make probes` |
| utilization of the L at the floorplan stage | 52% | 52.19% | \- | `make check-floorplan` |
| placed standard cells | about 50,000 | 49,236 after synthesis, 63,281 after routing (taps and fill aside) | 64,035 | runs fifth-pass and sixth-pass |

The frozen figures are those of runs fifth-pass, sixth-pass and seventh-pass,
which agree; the ECO's are run seventh-pass's, at commit 4cceb2d, equal to the
trial on run sixth-pass's checkout.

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
| signoff/ | sign-off configurations of the frozen design and the ECO, and the locked limits |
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
| `make clock-report STAGE=6_final` | insertion delay and skew of each clock over every register, at SS and TT, by clock-gate branch, and the tree's targets at SS (mean insertion of `clk` at most 350 ps, skew at most 60 ps, at most 3,000 hold cells); fails on a missed target that `signoff/pending` does not list |
| `make gate-paths` | worst setup paths from the control inputs to clock-gate enables |
| `make route-picture` | the picture above, from the final DEF |
| `make eco-kit eco-banned eco-baseline` | the updated kit into `build/eco/kit`, the banned-instance check, and timing of a routed database with both kits |
| `make eco` | the kit-update ECO on the frozen final database in stages (swap, repair, route of the whole design, a second repair on the routed ECO's extraction, a second route on its guides with the clock nets on the frozen guides, the router's checker with scripted wire edits for its markers, a pass by threshold voltage, finish), each writing a database into `build/eco/flow` |
| `make eco-post` | the ECO's second repair, second route, wire edits and threshold-voltage pass alone, up to `eco_6_vt.odb` |
| `make eco-drc` | the wire edits and the router's checker in a session of its own on the edited database (`eco_5_drc.txt`) |
| `make eco-checks` | banned instances, cells changed against the 20% budget, macros and grid unchanged, and SLVT share, on the ECO's database |
| `make eco-handoff` | the hand-off views of the ECO into `build/eco/handoff` |
| `make model` | Murphi models (outside CI) |
| `make cases` | regenerate `tests/cases` from the reference model |

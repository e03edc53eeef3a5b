# Yawl-DLOG

Yawl-DLOG is the dirty-page log writer of a CXL type-2 accelerator. It takes two
write-record streams (coherent and DMA), keeps the 8-page groups that they dirty
in a front coalescer and a two-bank filter of 128 sets by 4 ways, turns evicted
groups into 64-bit range and group records and writes them, eight to a 64-byte
line, to a host ring. The block is one flat level, `yawl_dlog`, in ASAP7 at
1.0 GHz, with ten SRAM macros and about 50,000 placed standard cells. The chip
instantiates it twice.

![routed frozen design of run eleventh-pass, units in colour](runs/eleventh-pass-route.png)

The RTL was frozen at commit 1a2ee57, with the outline of run second-pass: a die
of 225.18 x 150.12 um (bounding rectangle 33,804 um2) whose L-shaped core is
24,547 um2, at 51.96% utilization. Three changes followed, each with a reason
from sign-off or the bench, and the outline did not change:

- commit 855dce0: `log_ready` and the record ports no longer reach a clock-gate
  enable (specification, RTL freeze);
- commit c41c901: a filter-bank update evicts only its victim, so that two
  records a cycle hold once filter ways age (specification, Filter banks). The
  same commit leaves `scan_en` free in the shift mode, so that sign-off times
  its paths;
- commit 57dc5c4: a sweep visit evicts the lowest aged way of its set, so that
  idle filter slots amid full-rate traffic cost no records (specification,
  Filter banks). The same commit times the hold of `scan_en` into the
  registers of `ring_clk`.

## Status

The current RTL and constraints (commit 57dc5c4) are laid out in run
eleventh-pass (`runs/eleventh-pass.rst`): `make signoff` on an empty build
folder at 8 threads, from a clean checkout of commit 0c49854 that was moved
forward to commits 6b72714, 2d99e98, abef735, 5b64981 and 4bb8940 while it
ran. The moves changed only the ECO's scripts, documents and pending rows,
which no frozen stage reads. The ECO's `make` was restarted twice after a
stage ended, so that it read the moved `eco/eco.mk`, and the ECO's checks,
hand-off views and sign-off then ran by hand in the recipe's order.

The frozen design ended in `SIGNOFF OPEN yawl_dlog (not signed off): 27
passed; open: goals`. Slack passes in both modes at every corner (setup
+12.3 ps at SS in `func` and +211.7 ps in `shift`; hold +7.9, +7.8 and
+5.2 ps at SS, TT and FF, with `scan_en` timed into the registers of both
clocks), as do slew (worst 311.7 ps at SS, after the post-route slew step of
commit 60a2cb5), clocks, routing, DRC, LVS, IR drop (2.38%), the bench,
coverage and mutants. The only open item is the power goal: 120.55 mW against
118 mW, of which the macros' Liberty views give 107.73 mW (`signoff/pending`).

The kit-update ECO on that database ended in `SIGNOFF OPEN yawl_dlog-eco (not
signed off): 27 passed; open: slack, goals`. Its final repair on the
extraction of its second route, new in this run, took setup at SS from -19.1
ps to +15.8 ps in its own view, but the third route of the whole design that
it needs stuck in its second round on four M3 spacing markers and was stopped
by hand. The finish and sign-off ran on the database before that repair, whose
setup misses by 19.2 ps at SS from `log_ready` (5 of 26,800 endpoints). Slew
(worst 302.5 ps), hold (+14.4, +13.8 and +3.1 ps at SS, TT and FF), routing,
DRC, LVS, IR drop and the rest pass. Its own checks passed: no banned
instance, 9.19% of cells changed, macros, pins, outline and grid equal to the
frozen design's, SLVT share 10.02%. The setup miss and the power goal (120.74
mW) stand in `signoff/pending`. On a copy of run tenth-pass's ECO the same
final repair and third route, with one extra round of the route stage for two
checker markers, ended at +1.0 ps in the flow's view
(`runs/eleventh-pass.rst`).

Commit 9ad22c2 bounds the ECO's route rounds after the first at 30 of the
router's iterations, with a reach around the markers that doubles by round,
and lets the ECO go on when its third route still has markers after its last
round: the final repair is dropped, the miss is named in the make log and in
`eco_8_vt.txt`, and the ECO's sign-off reads the database before the repair.
`make eco-tests` checks the rounds and the recipe
with the router and the flow stood in for. Run twelfth-pass
(`runs/twelfth-pass.rst`) lays out commit 9ad22c2 by the recipe of `make
signoff`, in parts on one build folder. Its frozen design and sign-off run
repeat run eleventh-pass's figure for figure, and so did its ECO up to the
second repair. The ECO's first and second routes ended at 0 markers after one
round, and its third route had begun when the record was written. The new rounds have therefore not yet run on
a design, and the ECO's figures above are run eleventh-pass's.

The current layout is therefore not signed off, and release 1.0 (below) stays
the signed-off layout for chip integration. The hand-off views of the current
layout are built by `make handoff` and `make eco-handoff`
(`doc/integration.rst`).

## Release 1.1, in progress

Release 1.1 rebuilds the clock tree of `clk`, takes in the changes of commit
c41c901 and runs the kit-update ECO again on the new final database
(`runs/eighth-pass.rst` to `runs/eleventh-pass.rst`, with the trials in
`runs/clock-tree-trial.rst` and `runs/scan-restitch-trial.rst`):

- Each clock gate of `clk` drives its registers through two levels of its own,
  a driver at the gate and a leaf buffer for each group of up to 16 nearby
  registers, and gates with more than eight leaves are copied by region. The
  tree builder makes only the tree above the gates. A driver that
  legalization leaves 3 um or more from its gate is moved back beside it.
- The scan chains are stitched again after the clock tree, within leaf
  branches and clock gates where location allows, with a buffer at each scan
  input.
- Every repair session, the ECO's included (commit f0d4892), reads the
  constraints after its parasitics, so that the port budgets count from the
  register that sign-off picks.
- After the post-route stage, route repair's threshold-voltage swaps run once
  more on the new wires.
- The post-route stage and the ECO's repairs buffer the nets that come within
  10% of a slew or capacitance limit on the extracted wires (commits 22666d3
  to 74cbae5).
- The ECO ends with a final repair on the extraction of its second route:
  slew, setup by size and buffers, and hold, then a third route
  (commits 6b72714 and 4bb8940). A marker that the router's checker finds
  after a route, and that has no scripted wire edit, sends the route stage
  round again, which routes the nets at and near it once more in the same
  session (commit abef735).
- The ECO's route rounds after the first run for at most 30 of the router's
  iterations, among the nets within 1, 2, 4 ... um of the markers, and a
  third route that keeps markers after its last round drops the final repair
  instead of stopping the ECO (commit 9ad22c2).

| figure | release 1.0 (run fifth-pass) | run eighth-pass | run ninth-pass | run tenth-pass | run eleventh-pass | target |
|---|---|---|---|---|---|---|
| `clk` mean insertion at SS, final stage | 461.3 ps | 361.3 ps | 402.3 ps | 359.0 ps | 357.9 ps | at most 350 ps |
| `clk` skew at SS over every register | 118.8 ps | 207.1 ps | 132.0 ps | 91.9 ps | 94.5 ps | at most 60 ps |
| hold cells | 8,467 | 1,837 | 2,176 | 1,684 | 1,685 | at most 3,000 |
| standard cells after routing (taps and fill aside) | 63,281 | 55,364 | 55,682 | 55,525 | 55,536 | about 50,000 |
| setup WNS at SS, sign-off, frozen design / ECO | +14.5 / +2.9 ps | -14.8 ps / \- | +13.7 / -0.8 ps | +13.3 / -21.5 ps | +12.3 / -19.2 ps | >= 0 |
| hold WNS at SS, TT and FF, sign-off, frozen design | +9.0, +4.1, +1.0 ps | -0.2, +2.1, +1.0 ps | +7.5, +8.9, +3.5 ps | +8.6, +8.6, +5.2 ps | +7.9, +7.8, +5.2 ps | >= 0 |
| power on the workload at TT, frozen design / ECO | 121.85 / 122.04 mW | 120.65 mW / \- | 120.51 / 120.71 mW | 120.55 / 120.74 mW | 120.55 / 120.74 mW | goal at most 118 mW |
| slew at SS, frozen design / ECO | pass / pass | 344.5 ps / \- | pass / 367.9 ps | 507.7 ps / pass | pass / pass | at most 320 ps |
| static IR drop, worst rail | 2.38% | 2.38% | 2.38% | 2.38% | 2.38% | <= 2.5% |
| cells changed by the ECO | 8.23% | \- | 9.46% | 9.20% | 9.19% | at most 20% |

Both clock targets stand in `signoff/pending` after four attempts. The
balance lifts every branch to the 90th percentile of the arrivals on global
routes, so the mean follows the slowest tenth of the branches; in run
ninth-pass that percentile was 433.1 ps. The tree's scripts did not change
for runs tenth-pass and eleventh-pass.

## Release 1.0

Release 1.0 is built from commit 4cceb2d: check out that commit and run `make
signoff`. Its sign-off rests on run seventh-pass: `make signoff` from a clean
checkout of commit 0fef398 on an empty build folder, at 8 threads, with the
ECO commits bddb053 and 4cceb2d pulled into the checkout before its ECO
started, so that the checkout held the tree of 4cceb2d (`runs/eco.rst`,
`runs/runs.rst`; the `--release` output is in `runs/release-1.0.rst`). Both
configurations ended in SIGNOFF PASS with `--release` on that build, under the
limits of that time, which had no power goal. Against the locked limits of
now, its power of 121.85 mW (frozen design) and 122.04 mW (ECO) misses the
goal of 118 mW.

Its ECO needed one scripted wire edit, for a router marker beside a supply
via stack. The edit is kept in `eco/release-1.0/wire_patches.tcl`, outside
the build and CI; at commit 4cceb2d it is `eco/wire_patches.tcl`, where the
ECO's marker stage reads it. The current layout's list is empty.

| target | limit | frozen design | ECO | source |
|---|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV, func and shift | WNS >= 0 | +14.5 ps in func (`log_ready` to `log_data` D), +117.9 ps in shift | +2.9 ps in func, shift passed | runs fifth-pass and sixth-pass, sign-off |
| hold at SS, TT and FF | >= 0 | +9.0, +4.1 and +1.0 ps | +0.2, +4.7 and +2.8 ps | sign-off |
| static IR drop per rail | <= 2.5% | 2.38% (16.7 mV) on VSS | 2.38% (16.7 mV) | sign-off |
| clock slew at TT, port skew | 60 ps, 50 ps | 42.3 ps; 22.2 ps at SS | 48.3 ps; 24.3 ps | sign-off |
| slew at pins, port buffers | 320 ps, every port | pass | pass | sign-off |
| DRC classes beyond a stock block's | none | none | none | sign-off |
| routing | no marker | pass | pass (after the scripted wire edit of `eco_5_drc`) | sign-off |
| LVS, equivalence, crossings, gate-level simulation | pass | pass | pass | sign-off |
| power on the workload at TT | goal at most 118 mW | 121.9 mW, a miss | 122.0 mW, a miss | sign-off |
| SLVT share of cells | <= 32% | 12.34% | 10.35% | `make slvt`, `make eco-checks` |
| banned cells after the kit update, cells changed | none, <= 20% | 4,380 banned | none; 8.23% changed, macros, pins, outline and grid unchanged | `make eco-banned`, `make eco-checks` |
| clock skew over every register of `clk` | at most 60 ps (own target) | 118.8 ps at SS, 89.9 ps at TT | 129.1 ps (sign-off's figure) | `make clock-report`; sign-off |
| write accepted to recorded in the coalescer | <= 5 cycles | 4 (5 for the second event of a group-crossing record) | same RTL | `make probes` |
| same-set forward-and-merge | 1 cycle | 1 | same RTL | `make probes` |
| utilization of the L at the floorplan stage | 52% | 52.19% | \- | `make check-floorplan` |
| placed standard cells | about 50,000 | 49,236 after synthesis, 63,281 after routing (taps and fill aside) | 64,035 | runs fifth-pass and sixth-pass |

The frozen figures are those of runs fifth-pass, sixth-pass and seventh-pass,
which agree; the ECO's are run seventh-pass's, at commit 4cceb2d, equal to the
trial on run sixth-pass's checkout. Release 1.0's throughput on groups with
gaps was measured with filter aging off; with the timing registers at their
reset values its RTL gives 1,854 records per 1,000 cycles (below).

The locked limits set `cells = 100000`, twice the planned 50,000 cells, as the
bound of sign-off's check `size`, which allows up to 1.5 times that setting.

## Verification

| target | limit | current RTL | source |
|---|---|---|---|
| throughput, two streams on two banks | >= 2000 records per 1000 cycles | 2000 | bench run test=workload (`bench_records_per_kcycle`) |
| the same with groups with gaps, timing registers at reset values | >= 2000 records per 1000 cycles | 2000 (1,854 before commit c41c901) | bench run test=gap_groups (`bench_gap_records_per_kcycle`) |
| idle filter slots among aged sets, timing registers at reset values | 512 records in every 256-cycle window | 512 in each of 8 windows (510 in two before commit 57dc5c4) | bench run test=sweep_stall |

The bench (twelve runs with the chained directed tests, one of them the drain
on a full ring with a host that reads `CNT_LINES`), coverage (100% of 893
lines and 343 branches, two exclusions with reasons) and mutants (30 of 30,
and 19 of 20 in control logic, survivor analysed in `runs/verification.rst`)
pass under `signoff run --only lock,design,bench,coverage,mutants`, which CI
runs, and passed in run eleventh-pass's whole sign-off run of the frozen design. `make model` gives
no error in either Murphi model (commit 49906ee).

## Contents

| folder | what |
|---|---|
| rtl/ | SystemVerilog, one module per file; `yawl_dlog` is the top |
| tb/ | self-checking top-level testbench (twelve runs) and simulation models of the macros and clock gate |
| model/ | reference model, window-case generator and Murphi models |
| tests/ | generated bench cases, the latency probes, and the ECO's route tests (`tests/eco`) |
| constraints/ | SDC by mode (`func`, `shift`) and the shared interface budgets |
| flow/ | OpenROAD-flow-scripts configuration and the Tcl hooks for every stage |
| scripts/ | project checks (floorplan, scan, SLVT share, hand-off LEF) and hand-off views |
| signoff/ | sign-off configurations of the frozen design and the ECO, and the locked limits |
| doc/ | specification, interface, integration notes and design review |
| runs/ | run table and run records |

## Tools

The project needs the machine's sign-off command `signoff`, OpenROAD-flow-scripts
in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, Python 3, `tclsh` and, for `make model`, Debian's `rumur`.
Only `SIGNOFF PASS` from `signoff run signoff/yawl_dlog.toml` counts as signed off.

## Use

| command | does |
|---|---|
| `make test` | the CI test: window cases, `signoff --only lock,design,bench,coverage,mutants`, latency probes, the four-state reset simulation, `make eco-tests`, the flow through placement with its floorplan, constraint and supply checks, and `signoff --early` on the placed database |
| `make signoff` | every stage to GDS, the project's own checks on the final database, the hand-off views and the whole sign-off run with `--record`; then the kit-update ECO on that database, its own checks and views, and its sign-off run with `--record` |
| `make synth floorplan place` | the flow stage by stage into `build/flow` |
| `make check-floorplan` | floorplan and scan rules on the placed database (`PLACED_ODB=` for another one) |
| `make cts global-route detailed-route finish` | the later stages, each from the database of the one before; `detailed-route` ends with the repair on extracted wires |
| `make route-repair` | that repair alone, from the router's database, followed by `route-eco` |
| `make route-eco` | clock buffers for slew at TT, delay buffers on the early clock branches of the port registers of `clk` at SS where one lies over 40 ps from their mean, slew repair by size, setup repair at SS and hold repair at SS, TT and FF after detailed routing, a cell at each M1 marker of the detailed route given a site of padding, with only these new, resized and padded cells legalized and every wire routed again on its guides; then `route-final-swap` |
| `make route-final-swap` | route repair's threshold-voltage swaps once more, on the extraction of the post-route stage's wires, with 5 ps of margin |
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
| `make eco` | the kit-update ECO on the frozen final database in stages (swap, repair, route of the whole design, a second repair on the routed ECO's extraction, a second route on its guides with the clock nets on the frozen guides, the router's checker with scripted wire edits for its markers, or a new route of a marker's nets and their neighbours where no edit is written, a pass by threshold voltage, a third repair on that pass's extraction, finish), each writing a database into `build/eco/flow`; each route runs in up to eight rounds, and a round after the first routes again, for at most 30 of the router's iterations, the nets at the markers of the round before and those whose guides lie within 1, 2, 4 ... um of them, the reach doubling by round; the three repairs buffer the nets near their slew and capacitance limits on the extracted wires; `ECO_CORES=N` sets the threads of each of its flow sessions (8 unless given) |
| `make eco-post` | the ECO's second repair, second route, wire edits and threshold-voltage pass alone, up to `eco_6_vt.odb` |
| `make eco-final-repair` | on the extraction of `eco_6_vt.odb`: buffers or stronger drivers on the nets within 10% of a slew or capacitance limit, setup at SS by threshold voltage, size and buffers to a margin of 25 ps, and hold; where it changed a cell, a third route of the whole design, the router's checker, an extraction and the threshold-voltage pass again, up to `eco_8_vt.odb`. When that route or the checker's route after it still has markers after its last round, the repair is dropped: `eco_6_vt.odb` goes on as `eco_8_vt.odb`, the make log and `eco_8_vt.txt` name the markers as a miss, and the ECO's sign-off reads the timing of the database before the repair |
| `make eco-tests` | the ECO's route rounds (`tests/eco/route_rounds.tcl`: iteration limit and reach by round, the reason written when markers remain) with the router stood in for, and the recipe of `eco_8_vt.odb` (`tests/eco/eco8_fallback.sh`) under five outcomes of the final repair and third route with the flow stood in for (`tests/eco/fake_orfs`): no change, routed, markers left by the route, markers left by the checker's route, and a route that stops with no record of markers, which must stop the ECO |
| `make eco-drc` | the wire edits and the router's checker in a session of its own on the edited database (`eco_5_drc.txt`) |
| `make eco-checks` | banned instances, cells changed against the 20% budget, macros and grid unchanged, and SLVT share, on the ECO's database |
| `make eco-handoff` | the hand-off views of the ECO into `build/eco/handoff` |
| `make model` | Murphi models (outside CI) |
| `make cases` | regenerate `tests/cases` from the reference model |

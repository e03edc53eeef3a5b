Run twelfth-pass
================

Run twelfth-pass lays out commit 9ad22c2 by the recipe of ``make signoff``,
at 8 threads (the ECO's second and later routes at 14), on a build folder that
started empty. The RTL and constraints are those of
commit 57dc5c4, and every file that the frozen stages read is as in run
eleventh-pass. Commit 9ad22c2 changes the ECO's routes:

- each route stage runs in up to eight rounds, as before; a round after the
  first routes again the nets at the markers of the round before and those
  whose guides lie within a reach of them, now for at most 30 of the
  router's iterations (``ECO_ROUTE_LATER_END_ITER``), and the reach doubles
  by round from 1 um (``ECO_ROUTE_GROWTH``);
- when the third route, or the checker's route after it, still has markers
  after its last round, the final repair is dropped: ``eco_6_vt.odb`` goes
  on as ``eco_8_vt.odb``, the make log and ``eco_8_vt.txt`` give the
  markers as a miss, and the ECO's finish, checks and sign-off run on the
  database before the repair. Any other stop of that route still stops the
  ECO;
- ``route_in_rounds`` writes the reason for giving up beside the failed
  database. The frozen post-route stage calls it with the earlier settings
  (no limit, a reach of 1 um in every round).

The run was taken in parts, on one build folder:

- ``make signoff`` from a clean checkout of commit 9ad22c2 ran through the
  frozen design's route repair and into the post-route stage's route of every
  wire, where its processes were ended, 3 hours 55 minutes after it started;
- the build folder was kept, and a clean checkout of commit 24a80e1 took it
  up. That commit differs from 9ad22c2 only in documents, ``signoff/pending``,
  ``.ci/run``, the ``eco-tests`` target and its tests, none of which a stage
  reads. The dates of the checkout's files were set to before the run began,
  so that ``make`` took the kept stages as current. The rest of the recipe of
  ``make signoff`` then ran, by a script outside the repository, from
  ``make route-eco`` (the post-route stage, from its start) on, in the
  recipe's order, except that ``make eco`` started as soon as the frozen
  design's GDS and ``make eco-kit`` were done, beside the frozen design's
  checks, clock report and sign-off run, instead of after the clock report;
- the ECO ran at 8 threads up to its second repair. Its ``make`` was then
  stopped in the first minutes of the second route and started again, on the
  ``eco/eco.mk`` of commit d33d78d, as ``make eco ECO_CORES=14``, so that its
  routes take the cores that the frozen design's sign-off run had left. No
  stage's database was kept from the stopped route.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - stage
     - time (min)
     - run eleventh-pass (min)
     - notes
   * - synthesis, floorplan, placement
     - 28
     - 12
     - the CI test ran beside it and the clock tree stage for 39 minutes
   * - clock tree and balance
     - 22
     - 11
     -
   * - global route and repair
     - 81
     - 35
     - 1,322 hold endpoints; 7 hold buffers in the stock repair and 34 in
       the next, as in run eleventh-pass; 0 overflow
   * - detailed route
     - 92
     - 35
     - 33,742 markers after iteration 0, 0 at the end
   * - route repair
     - 3
     - 2
     - on the router's extraction: setup -25.2 ps at SS after 413 swaps,
       hold at FF -29.5 ps, as in run eleventh-pass
   * - post-route stage, from its start on the kept build folder
     - 104
     - 39
     - 3 clock buffers for slew at TT; no trim (port registers of ``clk``
       within 40 ps of their mean of 355.7 ps); ``repair_design`` left 35
       pins over the slew limit and the slew step left none; setup +10.2 ps
       at SS, hold +7.9 and +5.1 ps at SS and FF in the flow; 119 new cells,
       7 resized; every wire routed again on its guides, 0 markers after one
       round of 18 iterations
   * - final swap pass, fill, final report, GDS
     - 9
     - 6
     -
   * - checks, hand-off views, clock report
     - 22
     - 10
     - beside the ECO's first stages
   * - frozen design's sign-off run
     - 35
     - not given
     - beside the ECO's first route

Each figure above that run eleventh-pass's record also gives is equal to it.

Own checks and sign-off of the frozen design
--------------------------------------------

Every own check passed, with run eleventh-pass's figures: ``make
check-floorplan`` on the final database (utilization 52.28% of the L, 16
chains, 12,834 scan flops), the latency probes (4 and 5 cycles, 1 cycle), the
four-state reset simulation (5,425 cycles), the scan shift simulation (16
chains), the SLVT share (6,656 of 55,536 cells, 11.99%) and the hand-off LEF.
``make clock-report STAGE=6_final`` gave ``clk`` at SS 316.3 / 357.9 /
410.8 ps (min / mean / max) with 94.5 ps of skew, and ``ring_clk`` a mean of
231.8 ps with 22.9 ps of skew, as in run eleventh-pass; both ``clk`` targets
stay in ``signoff/pending``.

``signoff run signoff/yawl_dlog.toml -j 8 --record`` ended in ``SIGNOFF OPEN
yawl_dlog (not signed off): 27 passed; open: goals``, in 35 minutes. The lock
check passed. The 17 figures that it wrote to ``runs/signoff.csv`` are those
of run eleventh-pass, so the file did not change: setup +12.3 ps at SS, hold
+5.2 ps at FF, 120.55 mW, 8,460.58 um2 of cells, 495,532 um of wire. The only
open item is the power goal, whose pending row stands. Mutant 109 survives,
as before.

The ECO
-------

Through its final repair, each figure that run eleventh-pass's record also
gives equalled it, the second route's at 14 threads included:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - stage
     - time (min)
     - notes
   * - extraction, swap, first repair
     - 7
     - 4,309 banned instances swapped; the repair read setup at -37.5 ps at
       SS and 5 slew pins, put one buffer and one stronger driver on two
       nets, and ended at setup +11.0 ps at SS and hold +10.0 ps at FF
   * - first route, 8 threads
     - 119
     - 527 new cells, 3,170 with a new outline; every wire routed again, 0
       markers after one round
   * - extraction, second repair
     - 6
     - setup -176.1 ps at SS and 159 slew pins; ``repair_design`` left 78 and
       the slew step put 15 buffers on their nets; the repair ended at setup
       +10.1 ps, hold +10.0 ps at FF and 0 slew pins in its own view
   * - second route, 14 threads
     - 75
     - 105 new cells, 10 with a new outline; every wire routed again on its
       guides, with the clock nets on the frozen design's, 0 markers after
       one round
   * - router's checker, extraction
     - 11
     - 0 markers in both window grids
   * - threshold-voltage pass
     - 5
     - setup -26.0 ps at SS and hold +3.1 ps at FF before the pass; 111
       cells to SLVT left -19.1 ps
   * - final repair
     - 3
     - one buffer for slew; setup +15.8 ps at SS in its own view, short of
       its 25 ps margin, and hold at FF from +3.1 to +10.0 ps; 148 cells
       added or changed
   * - third route, 14 threads
     - not finished
     - 43 new cells, 35 with a new outline; every wire destroyed, guides
       kept; its first round had begun when this record was written

Tests with the router and the flow stood in for
-----------------------------------------------

``make eco-tests`` (commit e1126db, part of ``make test``) ran and passed:

- ``tests/eco/route_rounds.tcl`` calls ``route_in_rounds`` with a stand-in
  router that leaves one marker in every round. With the ECO's settings the
  rounds ran with no iteration limit, then 30, 30 and 30, at a reach of 1, 2,
  4 and 8 um, and the reason ``1 markers after 4 rounds of detailed route``
  was written beside the failed database. With a limit of 5 iterations on
  every round and no growth, every round ran 5 iterations at 1 um; with the
  frozen stage's settings every round ran with no limit at 1 um.
- ``tests/eco/eco8_fallback.sh`` runs the recipe of ``eco_8_vt.odb`` with
  ``tests/eco/fake_orfs`` in place of the flow. No change passed
  ``eco_6_vt.odb`` on; a clean route passed the third route's database on;
  12 markers left by the route and 2 markers left by the checker's route each
  passed ``eco_6_vt.odb`` on with a ``MISS`` line naming them, make exiting
  0; a route that stopped with no record of markers stopped make with
  status 2.

Each test was seen to fail on a changed recipe or procedure: the fallback
test when the recipe's test for a record was inverted (three outcomes
failed), and the rounds test when the reach doubled from the first round's
markers on, when the limit applied to the first round as well, and when no
reason file was written.

At the time of this record the ECO's third route, whose rounds commit 9ad22c2
changed, had begun and not ended, and the ECO's finish, checks and sign-off
had not run. Whether a limit of 30 iterations and a growing reach clear the
markers of a third route is therefore still not known; where they do not, the
ECO ends with the setup of the database before the final repair, -19.1 ps at
SS in the flow's view here and -19.2 ps by sign-off in run eleventh-pass
(``signoff/pending``). The first and second routes, which ended at 0 markers
after one round as in run eleventh-pass, did not reach a second round, so the
new limit and reach have not yet run with the router. Markers left after the
last round of the first or second route still stop the ECO; no database to go
on with is set for them.

The build folder of this run is kept outside the repository, with every
database of the ECO up to ``eco_7_repair.odb``. ``make eco ECO_CORES=14`` on
a checkout whose ``eco/``, ``flow/`` and ``scripts/`` files are those of this
run, with their dates set before the databases', takes the ECO up again at its
third route.

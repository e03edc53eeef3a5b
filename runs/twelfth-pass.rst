Run twelfth-pass
================

Run twelfth-pass is ``make signoff`` from a clean checkout of commit 9ad22c2,
at 8 threads, on an empty build folder. The RTL and constraints are those of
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

The run was not finished. It had reached the first round of the frozen
design's post-route stage when this record was written, 3 hours 55 minutes
after it started.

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
   * - post-route stage
     - not finished
     - 39
     - 3 clock buffers for slew at TT; no trim; ``repair_design`` left 35
       pins over the slew limit and the slew step left none, as in run
       eleventh-pass; its route of every wire had begun

Each stage took two to three times as long as in run eleventh-pass, on a
machine with 15 cores at 2.0 GHz. Each figure above that run eleventh-pass's
record also gives is equal to it. At that pace the frozen stages take about
six hours and the ECO about five more, so the run could not reach the ECO's
third route, whose change it was started to test. The ECO's routes of this
commit have not run on a design, and this run gives no figure of the ECO.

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

Not run: the new rounds with the router itself, and any ECO stage of this
commit. Whether a limit of 30 iterations and a growing reach clear the
markers of a third route is not known. Where they do not, the ECO ends with
the setup of the database before the final repair, which missed by 19.2 ps at
SS in run eleventh-pass (``signoff/pending``). The ECO's first and second
routes take the same rounds, but markers left after their last round still
stop the ECO; no database to go on with is set for them.

Run sixth-pass
==============

Run sixth-pass is ``make signoff`` from a clean checkout of commit 8450ac0, at
8 threads, on an empty build folder. Commit 4eb3631, which changes only the
ECO's route stage (``eco/route.tcl``, ``eco/eco.mk``), was pulled into the
checkout during placement, before the ECO started. Every stage of the frozen
design and its whole sign-off run ran from the scripts of 8450ac0, which are
those of run fifth-pass.

The frozen design
-----------------

Run sixth-pass built the frozen design again from its sources and gave the
same figures as run fifth-pass: ``SIGNOFF PASS yawl_dlog: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, with the
record written by ``--record`` equal to the committed ``runs/signoff.csv``
(setup +14.5 ps at SS, hold +1.0 ps at FF, 121.852 mW, cell area 9,360.26 um2,
487,996 um of wire), and the same results of the project's own checks (SLVT
share 7,811 of 63,281 cells, 12.34%). ``signoff run signoff/yawl_dlog.toml
--release -j 6`` in the same checkout, after the recorded run, ended in
``SIGNOFF PASS yawl_dlog: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``. Its detailed route went from 33,086
markers after the first pass to 0 in 15 reported passes (33 minutes), and the
post-route stage's route of the whole design from 33,369 to 0, also in 15.

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
   * - synthesis to placement
     - 13
   * - clock tree
     - 9
   * - global route with its repair
     - 54
   * - detailed route
     - 37
   * - route repair and post-route stage
     - 41
   * - finish
     - 5
   * - own checks and hand-off views
     - 12
   * - sign-off run
     - 17

The ECO
-------

The ECO's stages and its sign-off runs are recorded in ``runs/eco.rst``.

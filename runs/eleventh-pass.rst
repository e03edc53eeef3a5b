Run eleventh-pass
=================

Run eleventh-pass is the layout of the RTL and constraints of commit 57dc5c4
(a sweep visit evicts the lowest aged way of its set, and the hold of
``scan_en`` into the registers of ``ring_clk`` is timed), with the post-route
slew step of commit 60a2cb5, at 8 threads, on an empty build folder.
``make signoff`` ran once, from a clean checkout of commit 0c49854, and the
checkout was moved forward five times by commits that change only ``eco/``,
``README.md``, documents and ``signoff/pending``, files that no frozen stage
reads:

- to 6b72714 (the ECO's final repair also repairs setup) during the frozen
  design's detailed route;
- to 2d99e98 (checker markers without a wire patch are routed again in a
  session of their own) during the frozen design's post-route stage;
- to abef735 (they send the route stage round again instead) during the
  ECO's first route;
- to 5b64981 (pending rows of the frozen design's power and clock figures)
  after the frozen design's sign-off;
- to 4bb8940 (the final repair's margin of 25 ps) during the ECO's wire-edit
  stage after its second route.

The ECO therefore started with the ``eco/eco.mk`` of 2d99e98 (below, The ECO,
for how its ``make`` was restarted).

Stages
------

.. image:: eleventh-pass-route.png
   :alt: routed frozen design of run eleventh-pass, units in colour

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - stage
     - time (min)
     - notes
   * - synthesis, floorplan, placement
     - 12
     - 49,450 cells after synthesis
   * - clock tree and balance
     - 11
     -
   * - global route and repair
     - 35
     - 1,322 hold endpoints; 7 hold buffers in the stock repair and 34 in the
       next; 0 overflow
   * - detailed route
     - 35
     - 0 markers
   * - route repair
     - 2
     - on the router's extraction: setup -25.2 ps at SS after 413 swaps,
       hold at FF -29.5 ps
   * - post-route stage
     - 39
     - 3 clock buffers for slew at TT; no trim. ``repair_design`` left 35 pins
       over the slew limit, and the slew step put 10 buffers and 2 stronger
       drivers on their nets, after which none was left. Setup +10.2 ps at
       SS, hold +7.9 and +5.1 ps at SS and FF in the flow. 119 new cells, 7
       resized; every wire destroyed and the design routed again on its
       guides: 0 markers after one round
   * - final swap pass
     - 2
     -
   * - fill, final report, GDS
     - 4
     -
   * - checks, hand-off views
     - 10
     - every own check passed (below)

Run tenth-pass's frozen stages, from the same RTL and constraints without the
post-route slew step, gave the same figures up to the post-route stage's
``repair_design`` (35 pins over the slew limit, the same nets).

Own checks
----------

``make check-floorplan`` on the final database passed every item
(utilization 52.28% of the L). The latency probes, the four-state reset
simulation, the scan shift simulation, the SLVT share (6,656 of 55,536 cells,
11.99%) and the hand-off LEF passed.

``make clock-report STAGE=6_final`` at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - run tenth-pass
     - run eleventh-pass
     - target
   * - ``clk`` insertion min / mean / max (ps)
     - 317.2 / 359.0 / 409.1
     - 316.3 / 357.9 / 410.8
     - mean at most 350
   * - ``clk`` skew over every register (ps)
     - 91.9
     - 94.5
     - at most 60
   * - hold cells
     - 1,684
     - 1,685
     - at most 3,000
   * - ``ring_clk`` mean insertion, skew (ps)
     - 232.0, 23.0
     - 231.8, 22.9
     -

Both clock targets stay in ``signoff/pending``.

Sign-off of the frozen design
-----------------------------

``signoff run signoff/yawl_dlog.toml -j 8 --record`` ended in ``SIGNOFF OPEN
yawl_dlog (not signed off): 27 passed; open: goals``. The lock check passed.

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   OPEN  goals        3 of 4 items passed
           fail power_mw: 120.55 (at most 118) [open: ...]

.. list-table::
   :header-rows: 1

   * - figure
     - run tenth-pass
     - run eleventh-pass
   * - setup WNS at SS in ``func``
     - +13.3 ps
     - +12.3 ps (``filter_bank1.evict_fifo`` to a clock-gate enable)
   * - setup WNS at SS in ``shift``
     - +212.2 ps
     - +211.7 ps (``rst_n``)
   * - hold WNS at SS, TT and FF (both modes)
     - +8.6, +8.6, +5.2 ps
     - +7.9, +7.8, +5.2 ps
   * - slew
     - 10 pins at SS, worst 507.7 ps; 48 pins at FF
     - pass; worst 311.7 ps at SS
   * - power on the workload at TT
     - 120.55 mW
     - 120.55 mW
   * - static IR drop, worst rail
     - 2.38%
     - 2.38% (16.7 mV, VSS)
   * - cells after routing, cell area
     - 55,525; 8,460 um2
     - 55,536; 8,461 um2
   * - wire length
     - 496,163 um
     - 495,532 um

The only open item is the power goal, whose pending row stands: the ten
macros' Liberty views give 107.73 mW of the 120.55 mW.

Test of the ECO's final repair on run tenth-pass's ECO
------------------------------------------------------

Before this run's ECO reached its final repair, that stage and the rest of
the ECO's chain up to the last threshold-voltage pass were run at 4 to 6
threads in a scratch build folder that held copies of run tenth-pass's ECO
databases (``eco_6_vt.odb`` and its extraction), with ``make`` and the earlier
stages' files marked old:

- the final repair (commit 6b72714, margin 15 ps) read setup at -22.4 ps at
  SS, buffered one net for slew, took setup to +15.2 ps on its estimate and
  hold at FF from +3.5 to +10.0 ps, with 63 cells added or changed (42 new,
  11 with a new outline);
- the third route of the whole design on its guides ended at 0 markers by the
  router's count, and the router's checker then found two M1 markers in both
  window grids, at the C and Y pins of ``_66606_``
  (``A2O1A1Ixp33_ASAP7_75t_R``), a cell that the repair had not touched. The
  wire-edit stage of that time stopped on them, having no edit for them;
- routing the 105 nets at and near those markers again in a session of its
  own, on the written database (commit 2d99e98), stopped twice on
  ``DRT-1231`` at scan-enable pins elsewhere and then held 477 markers through
  40 iterations, as if the wires that it had read could not move. It was
  stopped, and commit abef735 replaced it: the route stage runs again with the
  checker's markers, and after its own route destroys those 105 nets' wires
  and routes them again in the same session. That round ended at 0 markers in
  5 minutes, and the checker then found 0 markers in both grids;
- on the extraction of that route, setup read -0.9 ps at SS; the
  threshold-voltage pass swapped 2 cells and left +1.0 ps, with hold +14.1 ps
  at SS and +8.7 ps at FF and no pin near the slew limit.

The route took 16.1 ps from the repair's estimate. Commit 4bb8940 raises the
repair's margin to 25 ps. Sign-off was not run on the scratch databases.

The ECO
-------

``make eco`` started on this run's final database beside the frozen design's
sign-off run, with the ``eco/eco.mk`` of commit 2d99e98. Its ``make`` was
stopped twice, each time while a stage ran, leaving that stage's own process to
finish, and started again after it, so that it read the ``eco/eco.mk`` of the
checkout: after the second route (commit abef735, which sends the route stage
round again on checker markers without a wire patch) and after the wire-edit
stage that followed it (commit 4bb8940, the final repair's margin of 25 ps).
The stopped ``make`` was the one that ``make signoff`` had started, so the
ECO's own checks, hand-off views and sign-off run then ran by hand, in the
recipe's order. No stage ran twice, and none ran with a script other than its
checkout's at the time.

- the first repair read setup at -37.5 ps at SS and 5 pins over the slew
  limit in its own view; the slew step put one buffer and one stronger driver
  on two nets, and the repair ended at setup +11.0 ps at SS and hold
  +10.0 ps at FF;
- the first route of the whole design (527 new cells, 3,170 with a new
  outline) ended at 0 markers after one round;
- on that route's extraction the second repair read setup at -176.1 ps and
  159 slew pins; ``repair_design`` left 78 and the slew step put 15 buffers on
  their nets, and the repair ended at setup +10.1 ps, hold +10.0 ps and 0
  slew pins in its own view;
- the second route ended at 0 markers after one round, and the router's
  checker found 0 markers in both of its window grids;
- the threshold-voltage pass read setup at -26.0 ps at SS and hold at
  +3.1 ps at FF, and swapped 111 cells to SLVT, which left -19.1 ps;
- the final repair on that pass's extraction buffered one net for slew and
  took setup to +15.8 ps in its own view, short of its 25 ps margin, with
  148 cells added or changed, and hold at FF from +3.1 to +10.0 ps;
- the third route of the whole design on its guides left 2 markers after its
  first round, and its second round, with the wires of the 134 nets at and
  near them destroyed, came down to 4 M3 spacing markers by its 45th
  iteration and held them. From the 53rd iteration on, the router worked on
  one stubborn tile on one thread for over 10 minutes. The route stage was
  stopped by hand, about 70 minutes after it began.

``eco_6_vt.odb``, the threshold-voltage pass's database before the final
repair, was then copied to ``eco_8_vt.odb`` by hand, as the stage does when it
changes nothing, and ``make eco`` (finish and GDS), ``make eco-checks``,
``make eco-handoff`` and the ECO's sign-off ran on it. The ECO's database
therefore lacks the final repair's 148 cells.

The router's own end, with no iteration limit (``ECO_ROUTE_END_ITER`` = 0),
lets one round hold a route for as long as its last markers resist. A limit
on the iterations of the rounds after the first, so that such markers pass to
the next round with their neighbours' wires, is the next change; it was not
made or tried here.

Own checks: no banned instance among 56,168 cells; 632 cells added and 4,471
resized of 55,536 (9.19%, 20% allowed); outline, macros, pins and the M8 and
M9 grid equal to the frozen design's; SLVT share 10.02%; hand-off LEF passed.

``signoff run signoff/yawl_dlog_eco.toml -j 12 --record`` ended in
``SIGNOFF OPEN yawl_dlog-eco (not signed off): 27 passed; open: slack,
goals``. The lock check passed.

::

   OPEN  slack        41 of 42 items passed
           fail setup/func/SS: -0.019168 ns (at least 0), log_ready to ring_writer.log_data[320]$_DFFE_PP_/D; 5 of 26800 endpoints miss, by 0.03781 ns in all [open: ...]
   OPEN  goals        4 of 5 items passed
           fail power_mw: 120.74 (at most 118) [open: ...]

.. list-table::
   :header-rows: 1

   * - figure
     - run tenth-pass's ECO
     - run eleventh-pass's ECO
   * - setup WNS at SS in ``func``
     - -21.5 ps, 66 endpoints
     - -19.2 ps, 5 endpoints
   * - hold WNS at SS, TT and FF
     - +14.4, +13.7, +3.5 ps
     - +14.4, +13.8, +3.1 ps
   * - slew
     - pass, worst 291.2 ps
     - pass, worst 302.5 ps
   * - cells changed, SLVT share
     - 9.20%, 10.06%
     - 9.19%, 10.02%
   * - power on the workload at TT
     - 120.74 mW
     - 120.74 mW

Both open items stand in ``signoff/pending``. The setup miss is the one that
the final repair was written for; its database reached +15.8 ps in the
repair's view and was not routed.

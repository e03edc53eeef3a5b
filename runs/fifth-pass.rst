Run fifth-pass
==============

Run fifth-pass is ``make signoff`` from a clean checkout of commit 05fcd34, at
8 threads. Commit 6fe759c, which changes only the ECO's router settings
(``eco/eco.mk``) and documents, was pulled into the checkout during global
routing, before the ECO started. Every stage of the frozen design and its
whole sign-off run ran from the content of 05fcd34. The RTL is that of commit
855dce0, as in runs third-pass and fourth-pass.

What changed against run fourth-pass, with its cause (runs/clock-trim-trial.rst
has the analysis and the trial):

- The post-route stage trims the clock of the port registers of ``clk``
  (``flow/clock_trim.tcl``). The tree is balanced on global-route estimates,
  and after routing the ring writer's output register arrived 70 to 85 ps
  before the port registers' mean, which gave both misses of run fourth-pass
  (port skew 68.1 ps, setup -6.8 ps from ``log_ready``). On the router's
  extraction at SS, delay buffers go in front of branches whose port
  registers all arrive early, aiming at the 75th percentile of the port
  registers' arrivals.
- The pending list was emptied before the run, since both of its rows came
  from that branch.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - stage
     - time (min)
     - notes
   * - synthesis, floorplan, placement
     - 12
     - as in run fourth-pass
   * - clock tree and balance
     - 9
     - 380 delay buffers; register arrivals at SS on global routes from 470.1 to 603.1 ps after the balance (median 493.0 ps), as in run fourth-pass
   * - global route and repair
     - 65
     - no overflow; hold repair found 8,045 endpoints under its 10 ps margin. The time includes CPU shared with an ECO trial on run fourth-pass's database
   * - detailed route
     - 42
     - 0 markers
   * - route repair
     - 2
     - setup +0.4 ps at SS, hold -9.7 ps at SS and -45.7 ps at FF after 129 threshold-voltage swaps, as in run fourth-pass
   * - post-route stage
     - 46
     - one clock buffer for slew at TT; 23 trim buffers in three rounds (port registers of ``clk`` at SS from 391.0-466.4 ps to 442.0-475.6 ps on the router's extraction); setup repair to +10.2 ps at SS; hold repair to +9.0, +6.5 and +5.0 ps at SS, TT and FF; 141 new and 3 resized cells; every wire but the supply's destroyed and one router run to 0 markers
   * - fill, final report, GDS
     - 6
     - GDS boundary the L
   * - checks, hand-off views
     - 14
     - every own check passed (below)
   * - sign-off
     - 25
     - the whole run at ``-j 8``, with ``--record``, beside the ECO's first stages

Whole sign-off run
------------------

``SIGNOFF PASS yawl_dlog: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``. ``signoff/pending`` is empty. Against run
fourth-pass:

.. list-table::
   :header-rows: 1

   * - item
     - run fourth-pass
     - run fifth-pass
   * - setup, func, SS
     - -6.8 ps on 23 endpoints (``log_ready`` to ``log_data`` D)
     - +14.5 ps (the same path)
   * - setup, func, TT and FF
     - pass
     - +107.9 and +146.4 ps
   * - setup, shift, SS
     - +116.4 ps
     - +117.9 ps
   * - hold, SS / TT / FF
     - +7.3 / +7.0 / +4.9 ps
     - +9.0 / +4.1 / +1.0 ps
   * - port skew, ``clk``, SS / TT / FF
     - 68.1 ps on 58 of 1,025 port registers / 47.6 / 36.4 ps
     - 22.2 / 13.1 / 12.4 ps, no register over
   * - clock slew at TT
     - 43.0 ps
     - 42.3 ps
   * - static IR drop, worst rail
     - 2.38% (16.7 mV)
     - 2.38% (16.7 mV)
   * - power, test=workload at TT
     - 121.8 mW
     - 121.9 mW
   * - standard cells after routing (taps and fill aside)
     - 63,177
     - 63,281
   * - cell area
     - 9,350.7 um2
     - 9,360.3 um2
   * - wire length
     - 488,163 um
     - 487,996 um
   * - DRC beyond a stock block's, LVS, routing, equivalence, crossings, gate-level simulation, bench, coverage, mutants
     - pass
     - pass

The flow's view of the ``log_ready`` path is now the harsher one: ``make
gate-paths`` with the slow corner alone read +2.5 ps, and sign-off +14.5 ps.
In run fourth-pass the two read -1.4 and -6.8 ps. Why they differ, and why the
sign of the difference changed, was not found. Hold at FF is +1.0 ps, 4 ps less
than the flow's hold repair read (+5.0 ps); doc/integration.rst gives the chip
the figure.

Clock tree
----------

``make clock-report STAGE=6_final`` over every register, extracted:

.. list-table::
   :header-rows: 1

   * - figure
     - run fourth-pass
     - run fifth-pass
   * - ``clk`` insertion at SS, min / mean / max (ps)
     - 387.0 / 460.0 / 546.5
     - 424.9 / 461.3 / 543.7
   * - ``clk`` skew at SS / TT (ps)
     - 159.5 / 118.6
     - 118.8 / 89.9
   * - free and gated branch means at SS (ps)
     - 457.4 and 460.8
     - 457.6 and 462.5
   * - ``ring_clk`` skew at SS (ps)
     - 19.0
     - 18.6
   * - hold cells
     - 8,382
     - 8,467

The trim lifted the output register's branch, which had been the earliest;
the skew over all registers is now set by the latest branch, the evict row
``filter_bank1.evict_fifo.gen_lane[0].gen_row[4]`` at 543.7 ps (+71.7 ps off
the mean), which the clock balance can't pull earlier since it only adds
delay. Its cause was not looked into: sign-off judges skew at port registers,
and that row has none.

Own checks
----------

All passed on the final database: floorplan and scan check (16 chains of 799
or 800 flops on ``clk`` and 842 on ``ring_clk``, each reaching its
``scan_out`` through a buffer), scan shift simulation (16 chains), four-state
reset (5,425 cycles), SLVT share (12.34%), latency probes (4 and 5 cycles, 1
cycle), hand-off LEF read back (outline, obstructions, 1,013 pin shapes), GDS
boundary the L. ``make gate-paths``: none of ``log_ready``, ``wr_coh_valid``,
``wr_dma_valid`` and ``hoff_req`` reaches a clock-gate enable, and
``ring_in_valid`` reaches the register ring's gates on ``ring_clk`` with
4.78 ns to spare.

The ECO
-------

The kit-update ECO started on this run's final database beside the sign-off
run, from ``make signoff``'s own recipe. Its first stages, with the updated
Liberty and extraction:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS
     - hold WNS at SS / FF
   * - 4,380 banned instances swapped, chosen by slack
     - -25.2 ps (TNS -175.5 ps)
     - +9.7 / -4.7 ps
   * - slew and capacitance repair
     - -20.5 ps
     - -9.4 / -17.3 ps
   * - setup repair
     - -17.5 ps (TNS -29.0 ps)
     - -9.4 / -17.3 ps
   * - hold repair, last setup pass
     - -0.7 ps on one endpoint (``log_ready`` to ``log_data[259]`` D)
     - +10.8 / +10.0 ps

``make eco-checks`` on the repaired database (``ECO_FINAL`` set to
``eco_2_repair.odb``, before routing): no banned instance among 63,927
standard cells; 646 cells added, 0 removed and 4,414 resized, 8.00% of the
frozen design's 63,281 (limit 20%); outline, macros, 1,013 pins and the M8/M9
grid equal to the frozen database's; SLVT share 10.32%. The route stage
destroyed every wire but the supply's and was in its router's first run
(378 markers after 19 passes) when this record was closed, so there is no
ECO routed database, view or sign-off run from this run (runs/eco.rst).

Run fourth-pass
===============

Run fourth-pass is ``make signoff`` from a clean checkout of commit 78b4fcc, at
8 threads. Later commits were pulled into the checkout before the stages that
they touch ran: those up to e0f91ac (routing rounds of the post-route stage,
ECO routing, a hand-off view at TT) during global routing, and 8aea21c during
the post-route stage, which had stopped. From the post-route stage on, the
recipe's remaining commands ran from 8aea21c, by hand in the same order, with
the ECO started as soon as the final database existed. The RTL is that of
commit 855dce0, as in run third-pass. What changed against run third-pass, each with
its cause (runs/route-eco-trial.rst has the trial that found them):

- ``flow/margins.sdc`` keeps the clock's 8 ps of hold uncertainty on the loop
  registers, whose setup uncertainty it raises. A pin's uncertainty replaces
  the clock's, so the flow's hold repair had seen none on them, and sign-off
  found the scan links into them 8 ps short.
- The scan stitch gives every ``scan_out`` port a buffer of its own, since it
  joins the ports after the flow's port buffering (``scan_out[15]`` had none).
- A post-route stage (``make route-eco``): clock buffers for the register clock
  pins over 50 ps at TT, setup repair at SS and hold repair at SS, TT and FF on
  the extracted wires, then legalization of the new and resized cells alone and
  an incremental route of their nets.
- ``make signoff`` goes on to the kit-update ECO on the final database, its own
  checks and views, and its sign-off run.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - stage
     - time (min)
     - notes
   * - synthesis, floorplan, placement
     - 10
     - scan chains stitched by location, each ``scan_out`` behind its own buffer
   * - clock tree and balance
     - 8
     - 380 delay buffers in eight rounds; register arrivals at SS on global routes from 391.9 to 609.5 ps before and from 470.1 to 603.1 ps after (median 493.0 ps)
   * - global route and repair
     - 38
     - no overflow; hold repair found 8,045 endpoints under its 10 ps margin (5,734 in run third-pass), since the loop registers now keep their hold uncertainty
   * - detailed route
     - 33
     - 0 markers
   * - route repair
     - 3
     - before: setup -64.2 ps at SS, hold -32.2 ps at SS and -52.1 ps at FF; after 129 threshold-voltage swaps: setup +0.4 ps, hold -9.7 ps at SS and -45.7 ps at FF
   * - post-route stage, first try (commit 101ce0c)
     - 74
     - one clock buffer (worst register clock pin at TT from 63.0 to 43.4 ps); setup repair at SS to +8.8 ps; hold repair to +9.0, +6.5 and +5.0 ps at SS, TT and FF; 37 new and 15 resized cells, 116 nets to route again. The router stopped twice with DRT-1231 on untouched pins; the third round, with every signal wire destroyed and the clock wires kept, ended at 703 markers, and the fourth was stopped
   * - post-route stage, again (commit 8aea21c)
     - 46
     - the same repairs; every wire but the supply's destroyed, one router run of 39 minutes to 0 markers
   * - fill, final report, GDS
     - 8
     - GDS boundary the L, read back by ``scripts/gds_boundary.py``
   * - checks, hand-off views
     - 16
     - every own check passed (below)
   * - sign-off
     - 17
     - the whole run at ``-j 8``, with ``--record``, beside the ECO

Clock tree
----------

``make clock-report STAGE=6_final`` over every register, extracted:

.. list-table::
   :header-rows: 1

   * - figure
     - run third-pass
     - run fourth-pass
   * - ``clk`` insertion at SS, min / mean / max (ps)
     - 411.0 / 458.2 / 507.3
     - 387.0 / 460.0 / 546.5
   * - ``clk`` skew at SS / TT (ps)
     - 96.3 / 86.5
     - 159.5 / 118.6
   * - free and gated branch means at SS (ps)
     - within 1.5 ps
     - 457.4 and 460.8
   * - ``ring_clk`` skew at SS (ps)
     - \-
     - 19.0
   * - hold cells
     - 6,006
     - 8,382
   * - standard cells after routing (taps and fill aside, ties counted)
     - 60,729
     - 63,177

The clock tree of this run is wider than run third-pass's. The balance on
global routes already ended with its latest register at 603.1 ps against a
median of 493.0 ps, and sign-off clocks the ring writer's output register at
361.4 ps at SS, 68 ps before the port registers' mean; both remaining misses
lie on that branch. The cause of the wider tree was not found in this session. Hold
cells rose with the 8 ps of hold uncertainty now kept on the loop registers.

Whole sign-off run
------------------

``SIGNOFF OPEN``: 26 groups passed, slack and clocks are open on the two rows of
``signoff/pending``. Against run third-pass:

.. list-table::
   :header-rows: 1

   * - item
     - run third-pass
     - run fourth-pass
   * - setup, func, SS
     - -6.8 ps on 8 endpoints
     - -6.8 ps on 23 endpoints, ``log_ready`` to ``log_data`` D (pending)
   * - hold, SS / TT / FF
     - -10.2 / -5.1 / -7.4 ps
     - +7.3 / +7.0 / +4.9 ps
   * - clock slew at TT
     - 72.2 ps on 3 pins
     - 43.0 ps, pass
   * - port skew, ``clk`` at SS
     - pass
     - 68.1 ps on 58 of 1,025 port registers (pending)
   * - port buffers
     - ``scan_out[15]`` without one
     - pass
   * - static IR drop, VSS / VDD
     - 2.38% / 2.07%
     - 2.38% (16.7 mV) / 2.07% (14.5 mV), both at regfiles of bank 1
   * - power, test=workload at TT
     - 121.8 mW
     - 121.8 mW
   * - DRC beyond a stock block's, LVS, routing, equivalence, crossings, gate-level simulation
     - pass
     - pass

The setup miss is the one of run third-pass on more endpoints. The ring
writer's output register is clocked at 376.7 ps at SS, and the register from
which the port budget counts at 461.0 ps, so ``log_ready`` has 84 ps less than
its budget; after the 450 ps budget, the path takes 422 ps inside, with an
O2A1O1Ixp5 of 109 ps. The post-route stage read +8.8 ps in the flow (setup
repair with 10 ps margin, three corners loaded), and ``make gate-paths`` with
the slow corner alone read -1.4 ps: the flow's view of this port path is
several picoseconds kinder than sign-off's, which is not yet explained. Port
skew missed on the same early branch: 58 port registers of the output
register at 361.4 ps against the mean of 429.5 ps. Both rows stand in
``signoff/pending``; the setup row has had three attempts, the port skew row
two (it passed in run third-pass). Delaying the output register's branch up to
the port registers' mean in the clock balance is the fix for both, and was not
made in this session.

Own checks on the final database, all passed: floorplan and scan check (16
chains of 799 or 800 flops on ``clk`` and 842 on ``ring_clk``, each reaching
its ``scan_out`` through a buffer), scan shift simulation (16 chains),
four-state reset (5,425 cycles), SLVT share (12.36%), latency probes (4 and 5
cycles, 1 cycle), hand-off LEF read back, GDS boundary the L.

The ECO
-------

The kit-update ECO started on this run's final database beside the sign-off
run. Its first stages, with the updated Liberty and extraction:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS
     - hold WNS at SS / FF
   * - 4,380 banned instances swapped, chosen by slack
     - -33.4 ps
     - +7.6 / -5.1 ps
   * - slew and capacitance repair
     - -32.6 ps
     - -8.9 / -16.6 ps
   * - setup repair
     - -8.2 ps (total -15.8 ps)
     - -8.9 / -16.6 ps
   * - hold repair, last setup pass
     - -8.2 ps
     - +11.3 / +10.0 ps

The route stage had 630 new cells and 3,154 resized ones (3,784 changed, about
6% of the 63,177 standard cells), destroyed every wire but the supply's and
was still in the router's first run when this record was written. No ECO
database, check, view or sign-off run exists yet.

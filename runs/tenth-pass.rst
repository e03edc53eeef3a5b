Run tenth-pass
==============

Run tenth-pass is the layout of the RTL and constraints of commit 57dc5c4 (a
sweep visit evicts the lowest aged way of its set, and the hold of
``scan_en`` into the registers of ``ring_clk`` is timed), at 8 threads, on an
empty build folder. It was built in one checkout, moved forward twice:

- ``make signoff`` from a clean checkout of commit 57dc5c4 ran synthesis,
  floorplan, placement and the clock tree, and stopped in global route (below).
- The checkout was moved to commit d24899b, which changes only the global
  route's hooks and documents, and the steps of ``make signoff`` from the
  global route on ran in the Makefile's order on the same build folder.
- Before the ECO started, the checkout was moved to commit 5bfa7b7, which
  adds the slew step to the ECO and changes no file that the earlier stages
  read (``git diff --stat d24899b 5bfa7b7``: ``eco/``, ``README.md`` and
  documents).

Global route
------------

The first global route stopped after 34 minutes of timing repair with
``GRT-0116`` at the incremental route that follows the stock repair, which had
added 307 hold buffers. The whole route before it had needed 20 extra
iterations to clear overflow between x = 100 and 160 um and y = 20 and 80 um.
Commit d24899b lets the incremental routes end with overflow and routes the
whole design again at the end of the stage, with 100 congestion iterations,
which either clears the overflow or stops the stage. On run ninth-pass's
global route database that whole route took 247 s and ended at 0 overflow.

In the second attempt, from the same clock-tree database, the stock repair
added 7 hold buffers in 905 s, against 307 in 2,033 s in the first. Nothing
but the hooks changed between the two, and the hooks act only after that
repair; the difference was not traced. The stage ended at 0 overflow after
its whole route (606,823 um).

Stages
------

.. image:: tenth-pass-route.png
   :alt: routed frozen design of run tenth-pass, units in colour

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
     - 10
     -
   * - global route and repair
     - 35
     - second attempt; 1,101 setup and 1,322 hold endpoints repaired; 0 overflow
   * - detailed route
     - 37
     - 0 markers
   * - route repair
     - 2
     - on the router's extraction: setup -221.0 to -25.2 ps at SS (255 cells to SLVT), hold at FF -35.8 to -29.5 ps; 94 pins over the slew limit
   * - post-route stage
     - 42
     - 3 clock buffers for slew at TT; no trim (port registers of ``clk`` at 338.1 to 375.0 ps, mean 355.7 ps). repair_design left 35 pins over the slew limit. Setup +10.2 ps at SS, hold +7.9, +7.7 and +5.1 ps at SS, TT and FF in the flow. 108 new cells, 5 resized; every wire destroyed and the design routed again on its guides: 0 markers after one round
   * - final swap pass
     - 1
     - setup +11.2 ps at SS, hold +5.2 ps at FF in the flow; 10 cells to RVT for hold
   * - fill, final report, GDS
     - 4
     -
   * - checks, hand-off views
     - 25
     - every own check passed (below)

Own checks
----------

``make check-floorplan`` on the final database passed every item: 16 chains,
799 or 800 flops on ``clk`` and 842 on ``ring_clk``, 12,834 of 12,834 scan
flops stitched, utilization 52.28% of the L. The latency probes (4 cycles, 5
for the second event), the four-state reset simulation (5,425 cycles), the
scan shift simulation (16 chains), the SLVT share (6,644 of 55,525 cells,
11.97%) and the hand-off LEF (L outline, 1,013 pin shapes, none in the notch)
passed.

``make clock-report STAGE=6_final`` at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - run ninth-pass
     - run tenth-pass
     - target
   * - ``clk`` insertion min / mean / max (ps)
     - 320.2 / 402.3 / 452.1
     - 317.2 / 359.0 / 409.1
     - mean at most 350
   * - ``clk`` skew over every register (ps)
     - 132.0
     - 91.9
     - at most 60
   * - hold cells
     - 2,176
     - 1,684
     - at most 3,000
   * - ``ring_clk`` mean insertion, skew (ps)
     - 234.1, 24.2
     - 232.0, 23.0
     -

The clock tree's scripts did not change between the two runs. Both clock
targets stay in ``signoff/pending``.

Sign-off of the frozen design
-----------------------------

``signoff run signoff/yawl_dlog.toml -j 8 --record`` ended in ``SIGNOFF FAIL
yawl_dlog (not signed off): 26 passed; failed: electrical; open: goals``. The
lock check passed.

::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 10 pins over; worst _52148_/B 0.5077 ns (at most 0.32), _53814_/A 0.5077 ns (at most 0.32)
           fail slew/func/TT: 3 pins over; worst _52148_/B 0.3448 ns (at most 0.32), _53814_/A 0.3447 ns (at most 0.32)
           fail slew/func/FF: 48 pins over; worst _46407_/B1 0.3327 ns (at most 0.32), _46409_/B1 0.3327 ns (at most 0.32)
   PASS  slack        42 of 42 items passed
   OPEN  goals        3 of 4 items passed
           fail power_mw: 120.55 (at most 118)

The shift mode's slew items fail with the same pins.

.. list-table::
   :header-rows: 1

   * - figure
     - run ninth-pass
     - run tenth-pass
   * - setup WNS at SS in ``func``
     - +13.7 ps
     - +13.3 ps
   * - setup WNS at SS in ``shift``
     - +166.1 ps
     - +212.2 ps (``rst_n``)
   * - hold WNS at SS, TT and FF (both modes)
     - +7.5, +8.9, +3.5 ps
     - +8.6, +8.6, +5.2 ps
   * - slew
     - pass
     - 10 pins at SS, worst 507.7 ps; 48 pins at FF, worst 332.7 ps
   * - power on the workload at TT
     - 120.51 mW
     - 120.55 mW (macros 107.73 mW)
   * - static IR drop, worst rail
     - 2.38%
     - 2.38% (16.7 mV)
   * - cells after routing, cell area
     - 55,682; 8,467 um2
     - 55,525; 8,460 um2
   * - wire length
     - 486,497 um
     - 496,163 um
   * - port skew of ``clk`` at SS in ``func``
     - 29.1 ps
     - 46.9 ps

The shift mode now times the hold of ``scan_en`` into the 876 scan flops and
clock gates of ``ring_clk``; sign-off's hold items in ``shift`` passed at
every corner.

The worst slew pins are the loads of ``_52147_`` (``OAI221xp5_ASAP7_75t_SL``,
output 505.2 ps at SS), which drives a long wire to two loads, and of
``_53454_`` (``AOI311xp33_ASAP7_75t_SL``, 378.4 ps). The post-route stage's
``repair_design`` left 35 pins over the limit on the router's extraction,
and neither the swaps nor the reroute mended them. Commit 60a2cb5 runs the
ECO's slew step in the post-route stage as well, after ``repair_design``.

That stage was run again at commit 60a2cb5, at 4 threads in a scratch build
folder that held a copy of this run's results up to the route repair, and
followed by the final swap pass, the finish and ``signoff run --only
slack,electrical`` on the result:

- the slew step found 12 nets within its margins, among them ``_21431_``
  (``_52147_``) and ``_22589_`` (``_53454_``), and put 10 buffers and 2
  stronger drivers on them; the stage's own view then read 0 pins over the
  limit, and it routed the design again to 0 markers;
- the final swap pass read 0 pins over the limit and setup +10.8 ps at SS;
- sign-off passed slew at every corner (worst 306.7 ps at SS) and slack
  (setup +10.9 ps at SS, hold +7.3, +7.4 and +5.1 ps at SS, TT and FF).

The other checks were not run on that database, and the ECO was not run from
it. Commits 4b87277 and 74cbae5 change the step after that test: the buffer
name variable, and sign-off's 320 ps limit set on the design so that the step
also sees output ports.

The ECO
-------

``make eco`` ran on this run's final database beside the frozen design's
sign-off run, with the slew step of commit 22666d3 in both repairs and the
slew stage after the threshold-voltage pass (checkout at 5bfa7b7, moved to
74cbae5 before that stage):

- the first repair read setup at -42.4 ps at SS and 70 pins over the slew
  limit in its own view; ``repair_design`` left 55, and the slew step put 5
  buffers and one stronger driver on 6 nets, after which none was left. The
  repair ended at setup +10.2 ps at SS and hold +10.0 ps at FF;
- the first route of the whole design ended at 0 markers after one round;
- on that route's extraction the second repair read setup at -145.1 ps and
  79 slew pins; the slew step put 16 buffers on 16 nets, and the repair ended
  at setup +10.8 ps, hold +10.0 ps and 0 slew pins in its own view;
- the second route ended at 0 markers after one round, and the router's
  checker found 0 markers in both of its window grids;
- the threshold-voltage pass read setup at -40.5 ps at SS, hold at +3.5 ps at
  FF and no pin over the slew limit less 3 ps, and swapped 140 cells to SLVT,
  which left setup at -22.4 ps;
- the slew stage found one net within 10% of the limit (``net12417``, none
  over it), buffered it and began the third route of the whole design.

The third route was stopped by hand within its first minute. Its input, ``eco_6_vt.odb``, was copied to
``eco_8_vt.odb`` by hand, as the stage does when it changes nothing, and the
finish, the ECO's own checks, its hand-off views and its sign-off run ran on
that database (``make`` with the earlier stages' files marked old). The ECO's
database therefore lacks the one buffer of the slew stage.

Own checks: no banned instance among 56,147 cells; 622 cells added and 4,487
resized of 55,525 (9.20%, 20% allowed); outline, macros, pins and the M8 and
M9 grid equal to the frozen design's; SLVT share 10.06%.

``signoff run signoff/yawl_dlog_eco.toml -j 12 --record`` ended in
``SIGNOFF FAIL yawl_dlog-eco (not signed off): 26 passed; failed: electrical;
open: slack, goals``:

::

   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*/*: nothing fails under the pending row yawl_dlog-eco:electrical:slew/*/*: remove the row
   OPEN  slack        41 of 42 items passed
           fail setup/func/SS: -0.021487 ns (at least 0), log_ready to ring_writer.log_data[387]$_DFFE_PP_/D; 66 of 26800 endpoints miss, by 0.5454 ns in all
   OPEN  goals        4 of 5 items passed
           fail power_mw: 120.74 (at most 118)

Slew passed at every corner in both modes (worst 291.2 ps at SS), so the
electrical group failed only on the pending row of run ninth-pass's slew
misses, which the checkout still held; the row is removed. Hold passed (+14.4,
+13.7 and +3.5 ps at SS, TT and FF), as did routing, DRC, LVS, IR drop
(2.38%), clocks, the bench, gate simulation, mutants and the frozen group.

.. list-table::
   :header-rows: 1

   * - figure
     - run ninth-pass's ECO
     - run tenth-pass's ECO
   * - setup WNS at SS in ``func``
     - -0.8 ps (after the pass of f0d4892)
     - -21.5 ps, 66 endpoints
   * - slew
     - 27 pins, worst 367.9 ps
     - pass, worst 291.2 ps
   * - hold WNS at SS, TT and FF
     - +12.8, +13.1, +5.4 ps
     - +14.4, +13.7, +3.5 ps
   * - cells changed, SLVT share
     - 9.46%, 10.48%
     - 9.20%, 10.06%
   * - power on the workload at TT
     - 120.71 mW
     - 120.74 mW

The setup miss lies on the paths from ``log_ready``, whose budget counts from
the mean clock arrival. The second repair ended at +10.8 ps on its estimate of
wires that the second route had yet to lay, and the route took the paths to
-40.5 ps. The threshold-voltage pass, the only step after that route, brought
them to -22.4 ps. Setup repair by size or buffers after the last route, with a
route of its nets, is the next step; the slew stage's third route is where it
can go.


A first ``make eco`` after the checkout moved to 74cbae5 began to rebuild the
ECO from its first repair, because that commit changed the slew step, a
prerequisite of both repairs. It was stopped within a minute, before it
wrote a file.

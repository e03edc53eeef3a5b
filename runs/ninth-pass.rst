Run ninth-pass
==============

Run ninth-pass is the layout of the RTL and constraints of commit c41c901 and
86d306f with the flow fixes of commits cd25da9, a9c87fb and 28c2869, at 8
threads. It was built in two checkouts on one build folder:

- ``make signoff`` from a clean checkout of commit d447436 on an empty build
  folder ran synthesis, floorplan, placement, the clock tree, global route,
  detailed route and the first route repair. It was stopped there, because the
  detailed route had ended at one marker that the post-route stage of that
  commit could not mend (below).
- A clean checkout of commit 28c2869, pointed at the same build folder, ran
  the steps of ``make signoff`` from the route repair on, in the Makefile's
  order: route repair, post-route stage, final swap pass, finish, own checks,
  hand-off views, clock report, the sign-off run of the frozen design, the
  kit-update ECO and its sign-off run.

Between d447436 and 28c2869 the files that change are ``doc/spec.rst``,
``runs/eighth-pass.rst``, ``flow/incremental_route.tcl`` and
``flow/route_eco.tcl`` (``git diff --stat d447436 28c2869``). The last two
are read only by the post-route stage and the ECO, so every stage up to the
route repair read the same inputs in both commits. In the second checkout,
``make check-floorplan`` ran synthesis, floorplan and placement once more,
because the new checkout's files were newer than the build's; those stages
rewrote their own databases only, and the final database was not touched.

What changed against run eighth-pass
------------------------------------

- A buffer at each scan input after the restitch, and gate drivers that
  legalization left 3 um or more from their clock gate moved back beside it
  (cd25da9).
- The post-route stage repairs slew by size and buffers before setup, and a
  cell at each M1 marker of the detailed route is legalized again with a site
  of padding on either side (28c2869).
- Route repair's threshold-voltage swaps run once more on the extraction of
  the post-route stage's wires, with 5 ps of margin (cd25da9).
- A routing round that leaves markers also destroys the wires of the nets
  whose guides lie within 1 um of a marker (a9c87fb).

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
     - 49,306 cells after synthesis
   * - clock tree and balance
     - 10
     - 15 gate drivers moved back beside their gates (3.1 to 11.2 um). Register arrivals of ``clk`` at SS on the balance's global routes, min / median / 90th percentile / max: 331.4 / 368.5 / 433.1 / 478.0 ps before the balance and 418.4 / 434.9 / 446.6 / 473.8 ps after it (368 delay buffers in seven rounds)
   * - global route and repair
     - 35
     - no overflow, 590,970 um. Setup repair from 1,880 endpoints, hold repair from 1,451 endpoints
   * - detailed route
     - 42
     - 1 marker after 50 passes: M1 spacing, 17 nm, between the Y pins of ``_78851_`` (MAJIxp5) and ``_78844_`` (NAND5xp2), which abut; the access via on the NAND5xp2's pin reaches 9 nm past the pin towards the other
   * - route repair
     - 2
     - on the router's extraction: setup -26.9 to +1.3 ps at SS by 54 cells to SLVT; hold at FF -43.9 to -36.4 ps (threshold voltage alone cannot mend it)
   * - post-route stage
     - 36
     - no clock buffer for slew (35.4 ps at TT); trim skipped (port registers of ``clk`` at 375.3 to 429.8 ps, mean 399.9 ps). Slew repair: 11 buffers on 20 nets. Setup +11.2 ps at SS, hold +11.4, +9.0 and +5.1 ps at SS, TT and FF in the flow. 194 new cells, 2 resized, ``_78844_`` padded and moved two rows; every wire but the supply's destroyed and the design routed again on its guides: 0 markers after one round
   * - final swap pass
     - 1
     - on the new wires: setup +6.0 ps at SS, hold +2.5 ps at FF; 73 cells to RVT for hold, after which the flow read setup +0.3 ps at SS and hold +3.5 ps at FF
   * - fill, final report, GDS
     - 4
     -
   * - checks, hand-off views
     - 25
     - every own check passed (below); the time includes the repeated synthesis to placement

Own checks
----------

``make check-floorplan`` on the final database passed every item: 16 chains,
799 or 800 flops on ``clk`` and 842 on ``ring_clk``, 12,834 of 12,834 scan
flops stitched, utilization 52.15% of the L. The latency probes (4 cycles, 5
for the second event), the four-state reset simulation (5,425 cycles), the
scan shift simulation (16 chains), the SLVT share (7,164 of 55,682 cells,
12.87%) and the hand-off LEF (L outline, 1,013 pin shapes, none in the notch)
passed.

``make clock-report STAGE=6_final`` at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run fifth-pass)
     - run eighth-pass
     - run ninth-pass
     - target
   * - ``clk`` insertion min / mean / max (ps)
     - \- / 461.3 / \-
     - 300.9 / 361.3 / 508.0
     - 320.2 / 402.3 / 452.1
     - mean at most 350
   * - ``clk`` skew over every register (ps)
     - 118.8
     - 207.1
     - 132.0
     - at most 60
   * - hold cells
     - 8,467
     - 1,837
     - 2,176
     - at most 3,000
   * - ``ring_clk`` mean insertion, skew (ps)
     - \-
     - 241.7, 25.7
     - 234.1, 24.2
     -

The gate drivers held beside their gates took the latest register from 508.0
to 452.1 ps. The mean rose by 41 ps, because the balance lifts every branch
to the 90th percentile of the arrivals on global routes, which was 433.1 ps
in this placement against 392.7 ps in run eighth-pass's. Both clock targets
stay in ``signoff/pending``.

Sign-off of the frozen design
-----------------------------

``signoff run signoff/yawl_dlog.toml -j 8 --record`` ended in ``SIGNOFF OPEN
yawl_dlog (not signed off): 27 passed; open: goals; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. The lock check compared the
project with the locked limits and passed.

::

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   OPEN  goals        3 of 4 items passed
           fail power_mw: 120.51 (at most 118)

.. list-table::
   :header-rows: 1

   * - figure
     - run eighth-pass
     - run ninth-pass
   * - setup WNS at SS in ``func``
     - -14.8 ps
     - +13.7 ps
   * - setup WNS at SS in ``shift``
     - -397 ps (``scan_en`` into ``ring_clk``)
     - +166.1 ps
   * - hold WNS at SS, TT and FF
     - -0.2, +2.1, +1.0 ps
     - +7.5, +8.9, +3.5 ps
   * - slew, port buffers
     - 344.5 ps at one pin; ``scan_in[14]``
     - pass
   * - power on the workload at TT
     - 120.65 mW
     - 120.51 mW (macros 107.73 mW)
   * - static IR drop, worst rail
     - 2.38%
     - 2.38% (16.7 mV)
   * - cells after routing, cell area
     - 55,364; 8,431 um2
     - 55,682; 8,467 um2
   * - wire length
     - 489,333 um
     - 486,497 um
   * - clock slew at TT, port skew of ``clk`` at SS in ``func``
     - \-
     - 35.2 ps; 29.1 ps

A clean ``make signoff`` of commit 28c2869 on an empty build folder, at 8
threads, ran beside this run and reached the same final database: its DEF,
netlist and SPEF equal this run's (the SPEF apart from its date line), its GDS
differs only in the date fields of its library and structure records, and its
sign-off run of the frozen design ended in the same verdict with equal figures
(the RTL simulation's run time aside). It was stopped in its ECO, which had
the same inputs as this run's.

The ECO
-------

``make eco`` ran on this run's final database beside the frozen design's
sign-off run, at commit 28c2869:

- the swap stage replaced the banned instances, and the first repair took
  setup at SS from -34.7 to +2.6 ps and hold at FF from -24.5 to +10.0 ps,
  leaving 2 pins over the slew limit less its margin in its own view;
- the first route of the whole design ended at 0 markers after one round;
- on that route's extraction the second repair read setup at -107.7 ps and 81
  slew misses, and left +2.6 ps and 10 slew misses in its own view;
- the second route ended at 0 markers after one round, and the router's
  checker found 0 markers in both of its window grids;
- the threshold-voltage pass read setup at +6.0 ps at SS, hold at +1.8 ps at
  FF and 34 pins over the slew limit less 3 ps, and swapped 2 slew drivers.

Own checks: no banned instance among 56,533 cells; 851 cells added and 4,402
resized of 55,682 (9.43%, 20% allowed); outline, macros, pins and the M8 and
M9 grid equal to the frozen design's; SLVT share 10.44%.

``signoff run signoff/yawl_dlog_eco.toml -j 12 --record`` ended in
``SIGNOFF FAIL yawl_dlog-eco (not signed off): 26 passed; failed: slack,
electrical; open: goals``:

::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 27 pins over; worst _52005_/A1 0.3679 ns (at most 0.32), _52009_/A2 0.3679 ns (at most 0.32)
           fail slew/func/TT: 15 pins over; worst _52011_/B2 0.329 ns (at most 0.32), _52038_/B2 0.329 ns (at most 0.32)
           fail slew/func/FF: 23 pins over; worst _52011_/B2 0.3355 ns (at most 0.32), _52038_/B2 0.3355 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed
           fail setup/func/SS: -0.023577 ns (at least 0), log_ready to ring_writer.log_data[3]$_DFFE_PP_/D; 8 of 26799 endpoints miss, by 0.08726 ns in all
   OPEN  goals        4 of 5 items passed
           fail power_mw: 120.71 (at most 118)

The shift mode's slew items fail with the same pins. Hold passed (+12.8,
+13.1 and +5.4 ps at SS, TT and FF), as did routing, DRC, LVS, IR drop
(2.38%), clocks and the frozen group.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - miss
     - cause
     - fix, and what was run
   * - setup -23.6 ps, ``log_ready``
     - The ECO's stages read the constraints before the parasitics, so their
       port budgets counted from the register nearest the mean arrival
       without wires, while sign-off counts from the one nearest it on the
       extracted wires. The threshold-voltage pass read this path at +6.0 ps.
     - Commit f0d4892 reads them after the parasitics in the swap, both
       repairs and the threshold-voltage pass. A scratch session of the new
       pass on this ECO's routed database read -20.8 ps and swapped 20 cells
       to SLVT (+2.0 ps).
   * - slew up to 367.9 ps at 27 pins
     - Two nets: ``_04568_``, driven by the scan flop
       ``filter_bank1.f3_old[121]`` (``SDFHx1_ASAP7_75t_L``, whose SLVT
       flavour the kit update bans) over a long wire to 4 loads, and
       ``net10992``, driven by ``place10993`` (``BUFx5_ASAP7_75t_SL``, 47
       loads). The second repair ended with 10 pins over the limit in its
       own view, and the threshold-voltage pass with 34 over the limit less
       3 ps; whether these two nets were among them was not checked. A swap
       by threshold voltage cannot mend them.
     - None yet: they need a larger driver or a buffer and a route of their
       nets.
   * - power 120.71 mW
     - The macros' Liberty views give 107.73 mW of it.
     - None: a pending row.

Threshold-voltage pass again
----------------------------

With commit f0d4892 checked out in the same checkout, the ECO's
threshold-voltage pass ran again on the same routed ECO and extraction
(``make eco-finish`` with the earlier stages' files marked old, so that only
the pass and the finish ran), followed by ``make eco-checks``, ``make
eco-handoff`` and the ECO's sign-off run with ``--record``:

- the pass read setup at -20.8 ps at SS, hold at +12.8 and +5.4 ps at SS and
  FF and 34 slew pins, swapped 20 cells to SLVT for setup and 2 slew drivers
  to faster flavours, and left +2.0 ps at SS, short of its 3 ps margin;
- own checks: no banned instance, 851 cells added and 4,419 resized (9.46%),
  outline, macros, pins and grid equal, SLVT share 10.48%;
- sign-off: ``SIGNOFF FAIL yawl_dlog-eco (not signed off): 26 passed; failed: slack, electrical; open: goals``, with setup at -0.8 ps at SS at one
  endpoint (``log_ready`` to ``ring_writer.log_data[256]``) and the same 27
  slew pins.

The ECO's swap and repairs, which run before its routes, have not run with
the constraints read after the parasitics. That run, and a repair of the two
slew nets that routes them again, come next.

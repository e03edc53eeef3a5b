Run third-pass
==============

Run third-pass is ``make signoff`` from a clean checkout of commit aa549f3,
at 8 threads: the RTL of commit 855dce0 (``log_ready`` and the record ports out
of the clock-gate enables), the clock tree balanced on global routes, hold
repair moved to the global-route stage, four-column macro stacks, slew and
capacitance margins of 20%, and 40 ps of extra setup margin on the tightest
loops. It ends with the whole sign-off run, made with ``--record``, whose
figures are in ``runs/signoff.csv``.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - stage
     - time (min)
     - notes
   * - synthesis, floorplan
     - 3
     - 49,236 cells, 52.19% of the L with taps and macros
   * - placement
     - 9
     - chains stitched by location, 799 or 800 flops on ``clk``, 842 on ``ring_clk``
   * - clock tree and balance
     - 10
     - 335 delay buffers in six rounds, setup repair only
   * - global route and repair
     - 48
     - no overflow (demand 813,460), hold repaired here (30 minutes for 5,734 endpoints)
   * - detailed route
     - 39
     - 0 markers
   * - route repair, fill, final report
     - 12
     - 213 threshold-voltage swaps, no pin over 320 ps in the flow's view
   * - checks, hand-off views, sign-off
     - 25
     - the whole sign-off run took 15 minutes at ``-j 12``

Clock tree
----------

``make clock-report STAGE=6_final`` over every register of ``clk``, extracted:

.. list-table::
   :header-rows: 1

   * - figure
     - run second-pass
     - run third-pass
   * - insertion at SS, min / mean / max (ps)
     - 347.0 / 413.1 / 497.9
     - 411.0 / 458.2 / 507.3
   * - skew at SS (ps)
     - 150.8
     - 96.3
   * - skew at TT (ps)
     - 130.0
     - 86.5
   * - mean of free / gated registers at SS (ps)
     - 428.8 / 408.3
     - 459.4 / 457.9
   * - hold cells
     - 8,641
     - 6,006
   * - standard cells after routing
     - 62,023
     - 60,185

Gated and free branches now arrive together. The skew that remains comes from
a few wide branches, above all the slot registers of the ring writer, whose
64 registers per slot spread across the ring writer's strip. The balance only
delays early branches and does not speed up late ones.

Ports at clock-gate enables
---------------------------

``make gate-paths`` at SS on the final databases (flow timing, without sign-off's
derates):

.. list-table::
   :header-rows: 1

   * - port
     - run second-pass
     - run third-pass
   * - ``log_ready``
     - -0.6 ps at ``ring_writer.output_gate.icg/ENA``
     - reaches no clock-gate enable; worst -1.1 ps at ``ring_writer.log_data[384]`` D
   * - ``wr_coh_valid``
     - +54.4 ps at ``coherent_ingress.spare_gate.icg/ENA``
     - reaches no clock-gate enable; worst +164.2 ps
   * - ``wr_dma_valid``
     - +36.7 ps at ``dma_ingress.head_gate.icg/ENA``
     - reaches no clock-gate enable; worst +180.7 ps
   * - ``hoff_req``
     - reaches no clock-gate enable; +45.2 ps
     - reaches no clock-gate enable; +46.8 ps
   * - ``ring_in_valid``
     - +4,784.8 ps at a register-ring field gate (``ring_clk``)
     - +4,798.6 ps at a register-ring field gate (``ring_clk``)

``log_ready`` now selects the 558 bits of the output register. Its worst path
is 450 ps of budget, two input buffers, a NOR2, five buffers, an O2A1O1I and
an AOI21xp5 of 141 ps before D. The register's own clock branch arrives at
367 ps, against the 452 ps from which the port budget counts, so the path
misses by 1.1 ps in the flow and by 6.8 ps at sign-off.

Margin for the kit update
-------------------------

``make eco-baseline`` on the final database, extracted with the stock and the
updated rules, mode ``func``, one corner a session (the project's own timing,
not sign-off's):

.. list-table::
   :header-rows: 1

   * - figure at SS
     - stock kit
     - updated kit
   * - worst path through the XOR and XNOR cells of the forward-and-merge loop (490 cells)
     - +169.8 ps
     - +151.8 ps
   * - worst path through the XOR and XNOR cells of the coalescer compares (1,271 cells)
     - +90.8 ps
     - +60.0 ps
   * - setup WNS
     - -1.1 ps on 1 endpoint
     - -19.4 ps on 24 endpoints, 22 in the ring writer
   * - hold WNS
     - -10.2 ps on 25 endpoints
     - -10.3 ps on 21 endpoints

Both loops keep more than the plan's 40 ps under the new capacitance.
``make eco-banned`` counts 4,446 banned instances among the 60,729 standard
cells of the database (7.32%, tie cells counted), which is the ECO's work.

Whole sign-off run
------------------

``SIGNOFF FAIL``: 24 groups passed, among them IR drop, LVS, routing,
equivalence, crossings, gate-level simulation, power (121.8 mW), bench,
coverage and mutants. The static drop is 2.38% (16.7 mV) on the worst rail at
a regfile of bank 1, close to its 2.5% limit with the four-column stacks.
Against run second-pass:

.. list-table::
   :header-rows: 1

   * - item
     - run second-pass
     - run third-pass
   * - setup, func, SS
     - -18.1 ps on 1 endpoint
     - -6.8 ps on 8 endpoints, ``log_ready`` to ``log_data`` D
   * - hold, SS / TT / FF
     - +0.5 ps
     - -10.2 / -5.1 / -7.4 ps on 20 / 23 / 57 endpoints, all scan links
   * - slew at pins
     - 154 pins over 320 ps at SS
     - pass
   * - port buffers
     - 8 scan ports without a buffer
     - 1 (``scan_out[15]``)
   * - clock slew at TT
     - 73.8 ps on 5 pins
     - 72.2 ps on 3 pins in ``ring_writer.g_slot[1]``
   * - port skew
     - 52.9 ps on 1 register
     - pass
   * - DRC beyond a stock block's
     - M5.W.3 on 282 pads
     - none (M5.W.3, M7.W.2 and M8.L.1 clean)

The drc group still failed, only because its pending row had nothing left to
cover. The slew, port skew and M5.W.3 rows were then removed from
``signoff/pending``, and the four items still missed stand there with their
causes. The GDS boundary is the L, read back by ``scripts/gds_boundary.py``.

Own checks on the final database, all passed: floorplan and scan check, scan
shift simulation (16 chains), four-state reset, SLVT share (13.17%), latency
probes (4 and 5 cycles, 1 cycle), hand-off LEF, clock report.

What was not done
-----------------

No run after this one fixed the four misses. The hold misses need delay cells
on scan links after detailed routing, with an incremental route, at SS, TT
and FF. Chains stitched by clock-gate branch were tried and withdrawn (run
third-pass trial), so most scan links still join registers on different leaf
buffers.

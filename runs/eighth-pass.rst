Run eighth-pass
===============

Run eighth-pass is ``make signoff`` from a clean checkout of commit c41c901,
at 8 threads, on an empty build folder. It is the first layout of the RTL
change of c41c901 (a filter-bank update evicts only its victim) and of
release 1.1's clock tree (``runs/clock-tree-trial.rst``). Later commits were
pulled into the checkout while the frozen design's stages ran, before the
steps that read them: the testbench, model and documents (up to 165152b)
during global route, the ECO's empty wire-edit list (2ed3338) before the ECO,
and the pending rows (665defe) before the clock report and both sign-off
runs. None of them changes a file that the flow stages of the frozen design
read. When both sign-off runs started, the checkout held the tree of 665defe.

What changed against run seventh-pass
-------------------------------------

- RTL: ``update_evict`` in ``dlog_filter_bank`` is the victim alone. Before,
  an update also evicted every other aged way of its set, so one operation
  could push four evictions while the run builder takes one a bank a cycle,
  and the bench run gap_groups with the timing registers at their reset
  values gave 1,854 records per 1,000 cycles (2,000 now).
- Constraints: the shift mode leaves ``scan_en`` free, so that sign-off times
  its paths at the shift period against its 400 ps budget. The flow's
  constraints are unchanged.
- Clock tree of ``clk``: gate subtrees, gate clusters of 8 within 50 um,
  chains stitched again after the balance, constraints read after the
  parasitics in every repair session (commits 61aa2ad to 301554b).
- The post-route clock trim runs only when a port register of ``clk`` lies
  more than 40 ps from their mean at SS. In the clock-tree trial the trim
  lifted the latest branch from 419.0 to 472.9 ps.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - stage
     - time (min)
     - notes
   * - synthesis, floorplan, placement
     - 16
     - 49,316 cells after synthesis (49,236 in release 1.0)
   * - clock tree and balance
     - 10
     - 376 delay buffers. Register arrivals of ``clk`` at SS on the balance's global routes, min / median / 90th percentile / max: 323.9 / 358.3 / 392.7 / 563.1 ps before the balance and 378.6 / 393.7 / 410.4 / 562.3 ps after it. The latest branch is ``run_builder.g_classify[1]``'s work gate (below)
   * - global route and repair
     - 47
     - no overflow, 595,458 um. Setup repair from 1,016 endpoints to +0.3 ps at SS, hold repair from 1,397 endpoints (31 minutes). The stage shared the machine with a CI run
   * - detailed route
     - 44
     - 0 markers after 5 passes
   * - route repair
     - 2
     - on the router's extraction: setup -22.8 to +0.8 ps at SS, hold -4.6 to +0.2 ps at FF, by 102 cells to SLVT, 48 to RVT and 2 for slew (129 swaps in release 1.0)
   * - post-route stage
     - 44
     - no clock buffer for slew (43.7 ps at TT). Trim skipped: port registers of ``clk`` at 348.3 to 403.0 ps, mean 364.1 ps, within 40 ps. Setup +10.1 ps at SS, hold +7.8, +7.3 and +5.1 ps at SS, TT and FF in the flow; 65 new and 34 resized cells; every wire but the supply's destroyed and the design routed again on its guides to 0 markers
   * - fill, final report, GDS
     - 5
     -
   * - checks, hand-off views
     - 13
     - every own check passed (below)

Own checks
----------

Floorplan and scan rules passed on the final database (16 chains, 799 or 800
flops on ``clk`` and 842 on ``ring_clk``, 12,834 scan flops), as did the
latency probes, the four-state reset simulation (5,425 cycles), the scan
shift simulation (16 chains), the SLVT share (7,057 of 55,364 cells, 12.75%)
and the hand-off LEF (L outline, 1,013 pin shapes, none in the notch).

``make clock-report STAGE=6_final`` at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run fifth-pass)
     - clock-tree trial
     - run eighth-pass
     - target
   * - ``clk`` insertion min / mean / max (ps)
     - \- / 461.3 / \-
     - \- / 355.3 / 472.9
     - 300.9 / 361.3 / 508.0
     - mean at most 350
   * - ``clk`` skew over every register (ps)
     - 118.8
     - 163.1
     - 207.1
     - at most 60
   * - hold cells
     - 8,467
     - 2,010
     - 1,837
     - at most 3,000
   * - ``ring_clk`` mean insertion, skew (ps)
     - \-
     - \-
     - 241.7, 25.7
     -

The latest branch, 57 registers at 483.4 to 508.0 ps, is the work gate of
``run_builder.g_classify[1]``. Its clock path at SS on the final extraction:

::

     8   27.4   54.9   67.3  203.4 ^ clkbuf_leaf_16_clk/Y (BUFx8_ASAP7_75t_L)
     1   17.0  265.4  150.7  354.1 ^ run_builder.g_classify[1].work_gate.icg/GCLK (ICGx1_ASAP7_75t_R)
     4   24.7   45.1   84.7  438.8 ^ gatedriver_4/Y (BUFx12_ASAP7_75t_L)
    13    9.7   26.6   65.7  504.5 ^ gateleaf_27/Y (BUFx8_ASAP7_75t_L)

The gate and its driver are placed at the same point by
``flow/gate_trees.tcl``, and legalization left the driver 11.6 um west of
the gate in a crowded row, so the gate's ``ICGx1`` drives 17.0 fF. The same
gate in bank 0's classifier drives 1.3 fF and takes 29.3 ps. Without this
branch no register lies 40 ps or more after the mean. The earliest branches
are gates of coalescer half 1 (300.9 to 321 ps), 60 ps before the mean; why
they arrive early was not checked. The fix to try next is to legalize the gate and its driver as one pair, or to
place the driver after legalization next to the gate. Both targets stand in
``signoff/pending``.

Sign-off of the frozen design
-----------------------------

``signoff run signoff/yawl_dlog.toml -j 8 --record`` in ``make signoff``
ended in ``SIGNOFF FAIL yawl_dlog (not signed off): 24 passed; failed: slack,
electrical; open: goals; not applicable: lock, frozen, antenna, rebuilt,
levels, faults, record``. The check ``lock`` had nothing to compare, because
the checkout lay outside the project's folder; ``signoff run --only lock``
in the project's folder passed. The record was written to the checkout's
``runs/signoff.csv`` and not committed, so the committed record stays
release 1.0's.

::

   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 2 pins over; worst run_builder.g_classify[1].work_q[27]$_DFF_P_/D 0.3445 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[14]
   FAIL  slack        36 of 42 items passed
           fail setup/func/SS: -0.014839 ns, log_ready to ring_writer.log_data[86]$_DFFE_PP_/D; 1 of 26799 endpoints miss
           fail hold/func/SS: -0.000233 ns, scan_in[14] to filter_bank0.evict_fifo.gen_lane[0].gen_row[1].row_data[56]$_DFF_P_/SI
           fail setup/shift/SS: -0.39747 ns, scan_en to regring.captured_value[15]$_DFF_P_/SE; 876 of 39856 endpoints miss
   OPEN  goals        3 of 4 items passed
           fail power_mw: 120.65 (at most 118)

Every other check passed: bench, coverage, mutants, gate-level simulation,
equivalence, crossings, routing, DRC, LVS, IR drop (2.38%), clocks, sdc,
constrained and exceptions among them. Causes and fixes:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - miss
     - cause
     - fix, and what was run
   * - setup -14.8 ps, ``log_ready``
     - The post-route stage repaired on the router's extraction, where the
       path read +31.3 ps, then routed every wire again. On the final wires
       the flow read -12.9 ps, with the reference register 2 ps from
       sign-off's.
     - Commit cd25da9 runs route repair's swaps again on the new wires. On a
       copy of this run's routed database that pass read -14.8 ps and left
       +5.0 ps (43 swaps). Finished to a GDS, the copy passed sign-off's
       slack check in every mode and corner with commit 86d306f's
       constraints (setup +5.0 ps, hold +4.9 ps); its electrical check still
       failed on the slew and ``scan_in[14]``, which that pass cannot mend.
   * - hold -0.2 ps and ``port_buffers``, ``scan_in[14]``
     - The restitch linked each chain's first flop to the port's net, and
       only hold repair had put a cell at the other 15 inputs.
     - Commit cd25da9 puts a buffer at each scan input. A tree-stage trial
       showed all 16, and ``make check-floorplan`` passed every chain.
   * - slew 344.5 ps
     - An ``INVxp67_SL`` drives 15 um of wire to the flop. Route repair's
       swap keeps the outline.
     - Commit cd25da9 adds slew repair by size to the post-route stage. Not
       yet run.
   * - setup in ``shift`` from ``scan_en``, -397 ps
     - With ``scan_en`` free in the shift mode, its paths to the registers
       of ``ring_clk`` fell under the 1 ns bound of the clock crossings:
       400 ps of budget, 362 ps to the reference register and 560 ps of
       buffering.
     - Commit 86d306f bounds them by ``ring_clk``'s period of 10 ns.
       ``signoff run --only slack,sdc,constrained,exceptions`` on this
       database then showed no miss from ``scan_en``. Their hold is not
       checked, as for every path from ``clk`` into ``ring_clk``.
   * - power 120.65 mW
     - The macros' Liberty views give 107.73 mW of it, the standard cells
       12.92 mW.
     - None: a pending row.

Commit cd25da9's fixes were checked only as the table says; the next layout
run is their test.

The ECO
-------

``make eco`` ran on this run's final database beside the frozen design's
sign-off run. At the time of this record it had not finished, and its
sign-off run had not started:

- the swap stage replaced 4,333 banned instances (4,380 in release 1.0);
- the first repair took setup at SS from -38.4 to +6.0 ps and hold at FF from
  -10.0 to +10.0 ps, with no slew or capacitance miss left;
- the first route of the whole design ended at 0 markers;
- on that route's extraction the second repair read setup at -330.2 ps at SS
  and 192 slew misses, and left +10.0 ps with 46 slew and 1 capacitance miss
  in the flow's own view; the cause of the -330.2 ps was not looked at;
- the second route left 1 marker after each of its first two rounds and went
  on to the next (up to 8).

The ECO's figures and verdict on this layout are therefore unknown. Release
1.0's ECO remains the signed-off one.

The second route was stopped in its third round. Its first round was run once
more on its own, in a scratch folder, with one round allowed
(``ECO_ROUTE_ROUNDS = 1``), so that the router's report and the database
stayed: the marker is an M3 spacing marker, 18 by 16 nm at (116.640,
69.360) um, between ``net15904`` and the regfile macro
``filter_bank1.gen_way[1].ram.regfile``, whose top edge lies at y = 69.360 um
and whose M1 to M3 obstructions cover the whole macro. ``net15904`` joins two
buffers that the second repair put on a long wire (``wire15904`` and
``wire15905``, 52 um apart). Its route runs along the first M2 track above the
macro and takes a via to M3 there, whose M3 pad lies 16 nm from the macro's
obstruction. The wires of the 107 nets whose guides lie within 1 um of the
marker were then destroyed in that database and the router run again: 0
markers after one round (about 10 minutes at 6 threads). Rounds that rerouted
``net15904`` alone had kept the marker, since its neighbours' wires filled the
other tracks of its guide. Commit a9c87fb makes each round destroy the
wires of the nets near every marker as well as the marked nets'.

Clock tree trial
================

Trial runs of the tree stage (``make cts``) and the global-route stage
(``make global-route``) from one placed database, to rebuild the tree of
``clk`` for release 1.1. The placed database was built by ``make place`` from
commit 78871d7 at 8 threads and matches run fifth-pass: the release 1.0 tree
stage on it gave the same 380 balance buffers and register arrivals of 470.1
to 603.1 ps (median 493.0 ps) on global routes. Each variant ran in a build
folder of its own from a copy of that database. No database is kept.

Cause
-----

Timing paths at SS on the global routes of release 1.0's tree stage (a free
register of the coalescer and ``ring_writer.g_slot[5].slot_held_q[63]``) show
where the insertion delay goes:

- The tree builder splits ``clk`` into a tree of the 176 clock gates and a
  tree of the 2,805 free registers, and puts a chain of six ``BUFx12`` delay
  buffers (150 ps) ahead of the free tree to match the gated branches.
- Each gate's net gets an H-tree of its own that stops at 15 sinks. Its
  buffers sit at the H-tree's points, up to 54 um from their registers, and
  in one branch a ``BUFx12`` with 49.9 fF of load fed a leaf 93 ps later. From
  the gate's clock pin to its registers a gated branch took 145 to 259 ps.
- The clock balance then lifts every branch to the 90th percentile of the
  arrivals, so the slowest gated branches set the insertion of all registers.

Changes
-------

- Each gate of ``clk`` gets two levels of its own (``flow/gate_trees.tcl``,
  before the tree builder): a ``BUFx12`` driver beside the gate and a
  ``BUFx8`` leaf at the centre of each group of at most 16 registers. Groups
  are made by cutting the registers in two across the longer side, at the
  widest gap near the proportional cut, so that a group does not straddle a
  macro. A gate with more than 8 leaves is copied, one copy for each region
  of at most 128 registers, and each copy is placed at the centre of its
  registers. The tree builder is limited to the root nets and ``ring_clk``'s
  gated nets.
- The tree builder clusters the gates 8 at a time within 50 um, in place of
  its default of 4 within 168 um.
- The scan chains are stitched again after the balance
  (``flow/scan_restitch.tcl``, ``runs/scan-restitch-trial.rst``).

Tree stage
----------

Register arrivals of ``clk`` at SS on the balance's global routes, min /
median / 90th percentile / max in ps, before and after the balance.

.. list-table::
   :header-rows: 1

   * - variant
     - before the balance
     - after the balance
     - balance buffers
   * - release 1.0
     - 391.9 / 447.2 / 491.0 / 609.5
     - 470.1 / 493.0 / 504.0 / 603.1
     - 380
   * - tree builder alone, clusters of 30 within 60 um, ``BUFx8`` to ``BUFx16f``, ``BUFx24`` root, 100 um between buffers (with or without ``-balance_levels``, equal)
     - 368.6 / 437.3 / 490.3 / 689.4
     - \-
     - 465
   * - gate subtrees, 12 copies, 647 leaves
     - 299.1 / 364.3 / 411.1 / 590.4
     - 392.6 / 413.7 / 425.4 / 585.2
     - 307
   * - and gate clusters of 8 within 50 um
     - 277.0 / 350.5 / 380.0 / 533.3
     - 341.9 / 384.4 / 397.4 / 530.5
     - 388
   * - and groups cut at gaps (chosen)
     - 280.4 / 344.8 / 372.1 / 442.2
     - 356.3 / 371.8 / 385.3 / 434.2
     - 308
   * - and leaves of at most 20 um (width plus height), 1,075 leaves
     - 272.5 / 344.0 / 368.6 / 430.3
     - 355.3 / 373.1 / 383.2 / 420.2
     - 380
   * - and a gate copy for each region of 60 um, 114 copies
     - 304.5 / 386.0 / 420.6 / 492.1
     - \-
     - 419
   * - and a ``BUFx12`` at the ``clk`` pin
     - 292.0 / 414.3 / 429.8 / 453.9
     - 416.6 / 433.7 / 443.9 / 453.8
     - 506
   * - chosen, with a gate copy at each gap over 8 um (130 copies)
     - 320.8 / 396.4 / 447.1 / 488.4
     - \-
     - 314
   * - chosen, with a gate copy at each gap over 15 um (80 copies)
     - 308.5 / 394.6 / 449.2 / 530.0
     - 415.0 / 449.8 / 462.1 / 520.8
     - 365
   * - chosen, balance to the 75th percentile
     - 280.4 / 344.8 / 372.1 / 442.2
     - 340.7 / 361.9 / 373.3 / 436.0
     - 256

More gate copies made the tree above the gates deeper, and every register
later. A buffer at the ``clk`` pin also made them later: the port's wire is
short, since the pin lies at x = 93.8 um on the south edge, at the centroid of
the L, and the root buffer of the tree sits 50 um north of it. The pin was left in
place. A trial that gave the leaf and driving buffers of the 37 branches
ending 20 ps or more after the target the next larger size (``swapMaster``
before the balance) left the arrivals unchanged (max 442.3 ps) and was taken
out; why the timer did not move was not found. Groups cut at gaps moved the latest branch, a group of
``ring_writer.read_high_q`` registers on both sides of a staging macro, from
530 to 434 ps. The 20 um leaf limit gained 14 ps at the maximum for 314 more
leaves, so it was left out for power.

A vectorless estimate at TT (``report_power``, default activity, global
routes) put the clock network at 11.4 mW for release 1.0's tree and 8.35 mW
for the chosen one at the tree stage. At the global-route stage (below) it
read:

.. list-table::
   :header-rows: 1

   * - group (mW)
     - release 1.0 flow
     - new tree and chains
   * - clock network
     - 11.4
     - 8.7
   * - registers
     - 18.3
     - 20.2
   * - logic
     - 19.4
     - 21.6
   * - macros
     - 49.9
     - 49.9
   * - block
     - 98.9
     - 100.0

The registers' share rose with the new tree, perhaps through a slower clock
slew at leaves of 16 registers, and the logic's with the longer scan links.
Neither cause was checked. The estimate does not use the workload's activity,
so it says nothing firm about the power goal of 118 mW, which only sign-off's
figure on the workload decides.

Port budgets and the reference register
---------------------------------------

The port budgets count from the register that sign-off's ``at_mean_arrival``
picks as nearest the mean arrival. The flow's repair sessions read the
constraints before their parasitics, so the register was chosen on arrivals
without wires and kept. ``scripts/reference_pins.tcl`` on release 1.0's tree
stage, on global routes with the slow, typical and fast corners loaded, read:

.. list-table::
   :header-rows: 1

   * - choice
     - offset from the mean at SS / TT / FF (ps)
   * - chosen without wires (``run_builder.base0[0]``)
     - -4.9 / -4.5 / -3.9
   * - chosen on the global routes, three corners at once
     - +0.5 / 0.0 / +0.2
   * - chosen with one corner loaded, as in sign-off
     - 0.0 at each corner

A reference register 4 to 5 ps early moves every port budget by as much, in
the flow only. The three corners loaded at once cost less than 1 ps. Every
repair session now reads the constraints after its parasitics, and the tree
stage reads them again on the balance's global routes, so that the SDC of
each stage carries a register chosen on the balanced tree.

Global-route stage
------------------

The chosen tree, with the chains stitched again and the constraints read after
the parasitics, was taken through ``make global-route`` (commit 301554b's
flow). The release 1.0 column is the global-route stage of release 1.0's flow
on the same placed database, from the scan restitch trial, and its clock
figures are ``make clock-report STAGE=4_cts`` on release 1.0's tree stage.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 flow
     - new tree and chains
   * - hold endpoints under the 10 ps margin before repair
     - 8,045
     - 1,445
   * - hold cells (``make clock-report``)
     - 8,351
     - 1,627
   * - standard cells, taps and fill aside
     - 63,140
     - 54,361
   * - global route wire length (um), overflow
     - 583,876, 0
     - 596,213, 0
   * - setup WNS at SS in the flow (ps)
     - -35.8
     - +0.7
   * - hold WNS at SS / FF in the flow (ps)
     - \- / -43.6
     - +10.7 / +8.7
   * - ``clk`` insertion at SS, min / mean / max (ps)
     - 442.1 / 505.9 / 600.2
     - 341.1 / 374.9 / 442.6
   * - ``clk`` skew at SS (ps)
     - 158.2
     - 101.5
   * - ``ring_clk`` skew at SS (ps)
     - 21.6
     - 19.7
   * - SLVT share
     - \-
     - 13.1%
   * - time of the stage at 8 threads (min)
     - about 65 (run fifth-pass)
     - 25

``make clock-report`` failed on release 1.0's tree stage, as it must
(``CLOCK TARGET clk_insertion_mean_ss 505.9 ps, at most 350.0: MISSED``,
``clk_skew_ss 158.2 ps ... MISSED``, ``CLOCK FAIL: 2 targets missed``), and
fails on the new one at this stage for the same two targets, while the hold
cells meet theirs::

   CLOCK 5_1_grt slow clk registers 12018 insertion min 341.1 mean 374.9 max 442.6 ps skew 101.5 ps
   CLOCK TARGET clk_insertion_mean_ss       374.9 ps, at most 350.0: MISSED
   CLOCK TARGET clk_skew_ss                 101.5 ps, at most 60.0: MISSED
   CLOCK 5_1_grt hold cells 1627
   CLOCK TARGET hold_cells                 1627.0 cells, at most 3000: MET

In release 1.0 the insertion fell by 32 ps and the skew by 40 ps from the
global routes of the tree stage to the extracted wires of the final stage.
Whether the new tree meets 350 ps and 60 ps at the final stage is not known
yet. The latest branch is a group of ``ring_writer.g_slot[2]`` registers
east of the staging macros whose gate sits west of them, 55 um from the leaf.
Copying gates at such gaps removed it but made the tree above the gates
deeper (table above), so a targeted copy or a leaf fed from the tree above
is the next step for the skew.

Detailed route
--------------

The same build went on through ``make detailed-route``: the router reached 0
markers, and route repair on the router's extraction read setup -21.3 ps at SS
and hold -4.2 ps at FF before its 69 threshold-voltage swaps and 2 hold swaps,
and +2.6 ps and +0.6 ps after them (release 1.0: +0.4 ps and -45.7 ps after
129 swaps). ``scripts/clock_report.tcl`` on the router's database with its
extraction, before the post-route stage::

   CLOCK 5_2_route_drt slow clk registers 12018 insertion min 316.0 mean 350.8 max 419.0 ps skew 103.1 ps
   CLOCK 5_2_route_drt typ clk registers 12018 insertion min 225.4 mean 253.6 max 313.4 ps skew 88.1 ps
   CLOCK 5_2_route_drt hold cells 1627

The mean at SS is 0.8 ps over its target and the skew 43 ps over. The latest
branches are rows of bank 1's evict FIFO, lane 0
(``filter_bank1.evict_fifo.gen_lane[0].gen_row[4]`` and ``gen_row[0]``, +46
ps off the mean), the same lane that set the skew of release 1.0. Their cause
was not found. The post-route stage's clock trim, which aims the port
registers at their 75th percentile, moved the 1,003 port registers from 319.8 to 385.0 ps (mean
356.0 ps) to 358.9 to 433.5 ps (mean 377.1 ps) over four rounds. The jump of
the maximum in its second round was not looked into, and at 56 ps over the
mean it would break sign-off's port skew of 30 ps.

Final stage
-----------

The post-route stage and ``make finish`` completed in the same build (router 0
markers after its reroute, 425 new and 68 resized cells). The post-route
stage's own report read setup +10.3 ps at SS and hold -0.8 ps at FF after its
hold repair, from -58.3 ps at FF after the trim. On the final database:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run fifth-pass)
     - new tree and chains
   * - ``clk`` insertion at SS, min / mean / max (ps)
     - 424.9 / 461.3 / 543.7
     - 309.7 / 355.3 / 472.9
   * - ``clk`` skew at SS / TT (ps)
     - 118.8 / 89.9
     - 163.1 / 135.9
   * - ``ring_clk`` skew at SS (ps)
     - 18.6
     - 21.3
   * - hold cells
     - 8,467
     - 2,010
   * - standard cells, taps and fill aside
     - 63,281
     - 54,786
   * - SLVT share
     - 12.34%
     - 13.1%
   * - setup and hold WNS in ``make flow-report`` (SS setup, SS hold, FF hold, ps)
     - \-
     - -16.4, -37.8, -19.5 (8 setup and 26 hold endpoints)

``make flow-report`` reads the stage's SDC without reading the constraints
again after the SPEF, so its port budgets count from the register chosen
before the post-route stage. Sign-off was not run, so which of its misses
sign-off would see is not known. The clock trim is the step to change first:
the latest register moved from 419.0 ps after the router to 472.9 ps, and the
trim left hold misses of up to 58.3 ps at FF for the hold repair. The picture
of this trial's final database is ``runs/clock-tree-trial-route.png``.

Not run
-------

Sign-off, power on the workload, the project's checks on the final database
and the ECO were not run on the new tree in this trial.

Kit-update ECO, runs fifth-pass to seventh-pass
===============================================

The ECO of ``make signoff`` on the signed-off final database of the frozen
design. ``make signoff`` runs ``make eco-kit`` and then ``make eco`` beside the
frozen design's sign-off run. Run fifth-pass reached the end of the repair
stage before its checkout was lost. Run sixth-pass built the frozen design
again with the same figures (``runs/sixth-pass.rst``) and ran the ECO to a
routed database. The figures before the ECO come from ``make eco-banned`` and
``make eco-baseline`` on run fifth-pass's frozen database, run by hand in the
same checkout; they were not run again in run sixth-pass, whose swap and
repair stages gave the same figures as run fifth-pass's.

Kit update
----------

``make eco-kit`` wrote the updated Liberty for SS, TT and FF in LVT, RVT and
SLVT, with dont_use on the banned cells, the layer RC and the extraction rules
into ``build/eco/kit``. It banned 96 cells at every corner: XOR2xp5 and
XNOR2xp5 in each threshold voltage, and 90 SLVT cells with four or more input
pins, counted from the Liberty's pin directions (``SDFH`` and ``SDFL`` among
them).

The job before the ECO
----------------------

Banned instances in the frozen database: 4,380 of its 63,281 standard cells
(6.92%).

.. list-table::
   :header-rows: 1

   * - banned cell
     - instances
   * - XNOR2xp5, RVT / SLVT / LVT
     - 1,309 / 328 / 129
   * - XOR2xp5, RVT / L / SLVT
     - 1,033 / 180 / 120
   * - SLVT with four or more inputs (49 kinds; ``OR4x1`` 196, ``OAI22xp5`` 90, ``AOI211xp5`` 89, ``O2A1O1Ixp33`` 88, ``SDFHx1`` 37)
     - 1,281

By unit: coalescer 1,651, run_builder 493, dma_ingress 436, filter_bank1 428,
filter_bank0 423, coherent_ingress 423, ring_writer 283, csr 160, regring 73,
drain 10.

The frozen database timed with the stock and the updated kit
(``make eco-baseline``; its own extraction with each set of rules, mode
``func``, the flow's view rather than sign-off's):

.. list-table::
   :header-rows: 1

   * - figure
     - stock kit
     - updated kit
   * - net capacitance
     - 87.55 pF
     - 93.96 pF
   * - setup WNS at SS
     - +2.5 ps
     - -3.6 ps (TNS -5.6 ps, 5 endpoints in ring_writer)
   * - hold WNS at SS / FF
     - +9.0 / +1.0 ps
     - +9.7 / +1.3 ps
   * - forward-and-merge loop, 490 XOR/XNOR cells: worst setup slack at SS
     - +121.2 ps
     - +100.5 ps
   * - coalescer compares, 1,271 XOR/XNOR cells: worst setup slack at SS
     - +108.9 ps
     - +74.4 ps

The paths through the banned XOR and XNOR cells keep more than the plan's
40 ps of setup margin under the new capacitance before any change. The 20%
budget is 12,656 of the frozen design's standard cells.

The ECO's stages
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at SS / FF
     - changes
   * - frozen database, updated kit (stage's own extraction)
     - -3.6 ps (TNS -5.6 ps)
     - \-
     - \-
   * - swap, chosen by slack
     - -25.2 ps (TNS -175.5 ps)
     - +9.7 / -4.7 ps
     - 4,380 banned instances: the 3,099 XOR2xp5 and XNOR2xp5 to the x2 drive (3,069) or the x1 (30), the 1,281 SLVT cells to LVT (1,240 the same cell, 41 another drive)
   * - slew and capacitance repair
     - -20.5 ps
     - -9.4 / -17.3 ps
     - 3 slew pins to 0
   * - setup repair, 10 ps margin
     - -17.5 ps (TNS -29.0 ps)
     - -9.4 / -17.3 ps
     -
   * - hold repair, then a setup pass by threshold voltage and size
     - -0.7 ps on one endpoint (``log_ready`` to ``log_data[259]`` D)
     - +10.8 / +10.0 ps
     -

``make eco-checks`` on the repaired database, before routing:

- no banned instance among its 63,927 standard cells;
- 646 cells added (305 HB4xp67, 126 BUFx4f, 66 BUFx3, 65 BUFx6f, 34 HB1xp67
  and 50 other buffers), 0 removed and 4,414 resized (3,152 to a new outline,
  1,262 in the same one): 8.00% of the frozen design's 63,281 standard cells,
  against the 20% budget;
- outline, the 10 macros, 1,013 pins and the M8/M9 grid equal to the frozen
  database's;
- SLVT share 10.32% (12.34% frozen).

The setup miss of -0.7 ps lies on the path that bound the frozen design too:
``log_ready`` fans out to the enables of the 558-bit output register, and the
added capacitance of M1 to M4 falls on that tree.

Routing: three attempts
-----------------------

Run fifth-pass's route stage legalized the 3,798 new and changed cells (2,175
resized cells moved), destroyed every wire but the supply's, kept the guides,
gave the changed nets incremental guides and started the router over the
whole design: 39,395 markers after its first pass and 378 after its 19th,
about two hours in, when that checkout was lost.

Run sixth-pass's route stage (``ECO_ROUTE_SCOPE = global``, commit 4eb3631)
legalized the same cells and then routed the whole design as the frozen flow
routes it from placement: pin access, global route of every net (no overflow,
610,259 um) and detailed route, from 34,118 markers after the first pass to 0
in 8 reported passes, in 39 minutes. Its sign-off run (``signoff run
signoff/yawl_dlog_eco.toml -j 12 --record`` in ``make signoff``) ended in
``SIGNOFF FAIL yawl_dlog-eco: 25 passed; failed: routing, slack, clocks,
electrical``:

- setup -45.8 ps at SS (31 endpoints, ``filter_bank1.f3_evict[2]`` to the
  evict FIFO), output setup -27.7 ps (``log_data[222]``);
- hold -87.6 / -91.0 / -90.5 ps at SS / TT / FF (209 / 329 / 554 endpoints,
  into the ring writer's output registers);
- port skew 115 ps at SS (558 of 1,025 port registers over 50 ps), clock slew
  64.3 ps at TT on one pin;
- 52 pins over the 320 ps slew limit at SS, worst 546 ps;
- one M4 spacing and end-of-line marker between VSS and ``net10297`` at
  (141.320, 52.938) um, which the router did not report.

The global route without the flow's repair between its rounds had made some
nets much longer than in the frozen design. The 2-sink clock net
``clknet_0_ring_writer.output_clk`` ran from y = 74 um down to the south edge
and back (a load of 48.3 fF against 18.9 fF frozen), which made the ring writer's output
registers about 80 ps late at SS; ``_22053_``, driven by an
``OAI22xp33`` that the swap had moved from SLVT to LVT, grew from 3.7 to 13.3 fF
of wire and its slew reached 543 ps.

Two more stages therefore follow the route stage (``ECO_POST = 1``, commits
efd7008 to 22a117e), and ``make eco`` ran them in the same checkout:

- ``eco_4_repair``: ``eco/repair.tcl`` again, on the routed database extracted
  with the updated rules, with the clock nets' parasitics taken from the frozen
  wires (``eco/clock_spef.py`` writes one merged SPEF file, since OpenSTA's
  ``read_spef`` replaces all of a corner's parasitics; a first try that read
  the clock nets' file second was stopped when its figures showed it);
- ``eco_5_route``: the changed cells legalized, incremental guides for the
  changed nets, the clock nets' guides taken from the frozen database, every
  wire destroyed and the whole design routed again on these guides.

``make`` built the repair stage's database again after ``eco/repair.tcl``
changed, with the same figures, and the route stage's database was kept by
setting its file date by hand: the change to ``eco/route.tcl`` adds only an
option that the route stage does not set and renames its router logs.

The second repair (the flow's view, SS and FF, mode ``func``):

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS
     - hold WNS at SS / FF
     - slew misses at SS
   * - routed ECO, clock nets on the frozen wires
     - -84.3 ps (TNS -1,669.5 ps)
     - +11.0 / +0.6 ps
     - 52 pins
   * - slew and capacitance repair
     - -29.2 ps
     - +9.1 / -7.6 ps
     - 0
   * - setup repair, 10 ps margin
     - +10.1 ps
     - +9.1 / -7.6 ps
     - 0
   * - hold repair, then the last setup pass
     - +10.1 ps
     - +11.0 / +10.0 ps
     - 0

It added 108 cells and resized 14 to a new outline (204 nets with new
connections). The second route stage legalized them (7 resized cells moved),
gave 244 nets incremental guides, gave the 2,753 clock nets the frozen
database's 78,799 guides, and routed the whole design again on the guides:
35,720 markers after the first pass and 0 in 10 reported passes, in 44 minutes.

``make eco-checks`` on the finished database of the second route, before the last stage:

- no banned instance among its 64,035 standard cells;
- 754 cells added, 0 removed and 4,443 resized: 8.21% of the frozen design's
  63,281 standard cells, against the 20% budget;
- outline, the 10 macros, 1,013 pins and the M8/M9 grid (70,214 shapes) equal
  to the frozen database's;
- SLVT share 10.34% (12.34% frozen).

The sign-off run on this database (``signoff run signoff/yawl_dlog_eco.toml
-j 13 --record``, by hand in the same checkout) ended in ``SIGNOFF FAIL
yawl_dlog-eco: 26 passed; failed: routing, slack, electrical``:

- setup -3.4 ps at SS on one endpoint (``run_builder.g_classify[1].work_q[42]``
  to ``run_builder.extend_q[1]``);
- hold -4.5 ps at SS on three endpoints (``filter_bank1.f3_old[223]`` to the
  evict FIFO), +1.2 ps at FF;
- 2 pins at 323.2 ps against the 320 ps slew limit at SS;
- one M3 marker (metal spacing, end-of-line keep-out and corner spacing)
  between VSS and ``net12599`` at (50.755, 52.404) um, which the router had not
  reported; the route stage's run before it had one such marker on M4, at
  another place;
- clocks (port skew and clock slew), IR drop, DRC, LVS, power, equivalence and
  the frozen outline, macros and pins passed.

The flow's view of the same extraction gave the same setup and hold figures.
A last stage, ``eco_6_vt`` (``eco/vt_fix.tcl``, commits 00f5ad1 and its unit
fix), changes cells only to another threshold voltage of the same outline, so
that no wire moves: drivers of nets over the slew limit less 3 ps and cells on
setup paths under 3 ps to SLVT where the kit update permits it, cells on hold
paths under 3 ps one flavour slower, each kept only if no other check gets
worse. It swapped 17 cells (14 to SLVT, 3 SLVT to LVT) and read setup +2.9 ps
at SS, hold +0.2 / +2.8 ps at SS / FF, with the 2 pins still over the limit
less its 3 ps margin. It does not touch the routing marker.

The sign-off run on the final database (the same command, after ``make eco``
ran the last stage and the finish, and ``make eco-checks``) ended in
``SIGNOFF FAIL yawl_dlog-eco: 27 passed; failed: routing, electrical``:

.. list-table::
   :header-rows: 1

   * - figure
     - frozen design (sign-off, stock kit)
     - ECO (sign-off, updated kit)
   * - banned instances
     - 4,380 (6.92%)
     - 0
   * - cells added / removed / resized
     - \-
     - 754 / 0 / 4,456, 8.23% of 63,281 (``make eco-checks``)
   * - setup WNS at SS, func
     - +14.5 ps
     - +2.9 ps (TNS 0)
   * - hold WNS at SS / TT / FF
     - +9.0 / +4.1 / +1.0 ps
     - +0.2 / +4.7 / +2.8 ps
   * - pins over the 320 ps slew limit at SS
     - 0
     - 2 at 323.2 ps (``_53677_/B2`` and ``place12185/A``)
   * - port skew at SS, clock slew at TT
     - 22.2 ps, 42.3 ps
     - 24.3 ps, 48.3 ps
   * - SLVT share
     - 12.34%
     - 10.35% (``make eco-checks``)
   * - static IR drop, worst rail
     - 2.38% (16.7 mV)
     - 2.38% (16.7 mV)
   * - DRC beyond a stock block's / routing markers
     - none / 0
     - none / 1 (M3, VSS and ``net12599`` at (50.755, 52.404) um)
   * - power, cell area, wire
     - 121.85 mW, 9,360.26 um2, 487,996 um
     - 122.04 mW, 9,538.89 um2, 496,100 um

Equivalence with the RTL, LVS, the frozen outline, macros, pins and grid,
clocks, crossings, gate-level simulation and the bench passed on the ECO.

The last two misses
-------------------

Both were worked on run sixth-pass's ECO databases, by hand in that checkout
with the commits bddb053 and 4cceb2d, before run seventh-pass reached the ECO.

Slew. The two pins share the net ``_00923_``, driven by the QN pin of the flop
``filter_bank1.evict_fifo.gen_lane[0].rd_row[2]`` (``SDFHx1``, RVT).
``eco/vt_fix.tcl`` left flops as they were. It now lets a slew driver take LVT
where the kit update bans its SLVT flavour, which is so for every ``SDFH``, and
a register qualifies as a slew driver when the net that it drives is not a
clock net; the swap is kept only where setup and hold at SS and FF stay within
the 3 ps margin. On the same database the pass swapped 18 cells, the flop among
them (``SDFHx1_ASAP7_75t_R`` to ``_L``), and left 0 pins over the limit less
its margin, with setup +2.9 ps and hold +0.2 / +2.8 ps at SS / FF, as before.

Routing marker. The router's checker (``drt::check_drc``), run on the written
database, reports the M3 marker between VSS and ``net12599`` that the router's
own count of 0 had left out. ``net12599`` is a scan-enable net. The router's
pin access put its access via on the M2 pin ``SE`` of the flop
``csr.ring_cons_copy.q[19]`` at x = 50.769 um. That via's M3 enclosure lies
3 nm from the M3 pad of a VSS via stack, which runs from the M2 rail to the
M8/M9 straps (x = 50.603 to 50.757 um). The checker works in windows of 7 by
7 gcells, and a window's edge cuts the shapes that cross it: a whole-design
check with the database's gcell grid reported 343 markers, and the same check
with the windows moved by half a window 992. The marker above was the only
one in both. Three tries to route the net again, on the second route's
database:

- its wire destroyed and the marker's area (widened by 20 nm) blocked on M3,
  the other wires kept: the router stopped with DRT-1231 (a pin without an
  access point) on five pins of untouched nets, then on one more. With those
  nets' wires destroyed too, it stayed at 54 markers after its 64 iterations,
  and the next round had 334 after its first pass. The same with
  ``-no_pin_access`` stopped on the same five pins;
- every wire destroyed, the guides kept and the area blocked, as in the second
  route stage: the pin access took the same access point inside the blockage.
  The router then stayed at one marker from its 11th iteration on. This was
  stopped in its second round;
- a scripted wire edit, which is the new stage ``eco_5_drc``
  (``eco/drc_fix.tcl`` and ``eco/wire_patches.tcl``). It runs the checker in
  both windowings. Each marker that both report must have an entry in
  ``eco/wire_patches.tcl``. For this marker the entry moves the access via two
  M3 tracks east along the same pin, to x = 50.841 um, where M3 is free from
  the pin up to the net's M2 wire at y = 52.605 um, and takes out the M3 wire
  below that wire at x = 50.769 um. The net's wire is written again from its
  ``write_def`` segments and read back. A second run of the checker, in a
  session of its own (``eco_5_drc.txt``), then found 0 markers in both
  windowings (342 and 991 in each alone). A check in the same session still
  saw the old wire, since the router keeps the design that it read first.

The check was seen to fail on a bad input: run on the second route's database
before the edit, it stopped with ``eco drc: 1 markers remain``. The threshold
voltage pass then runs on the edited database's own extraction.

The sign-off run on the trial's final database (``signoff run
signoff/yawl_dlog_eco.toml -j 6 --out build/signoff/eco_trial``, in run
sixth-pass's checkout, without ``--record``) ended in ``SIGNOFF PASS
yawl_dlog-eco: 30 passed``. ``make eco-checks`` on it: no banned instance
among 64,035 standard cells; 754 added, 0 removed, 4,457 resized (8.23%);
outline, 10 macros, 1,013 pins and 70,214 grid shapes equal; SLVT 10.35%.

Run seventh-pass
----------------

``make signoff`` from a clean checkout of 0fef398 on an empty build folder, at
8 threads, with bddb053 and 4cceb2d pulled into the checkout before its ECO
started. The ECO's make had read ``eco/eco.mk`` of bddb053, whose rule for
``eco_5_drc`` runs the same script without the separate check; the check
(``make eco-drc``) was run by hand in the same checkout afterwards and wrote
``markers 0`` (342 and 991 markers in the two windowings alone, 0 in both).
The ECO reproduced the trial: the same marker before the edit, the same edit,
18 cells by threshold voltage. ``signoff run signoff/yawl_dlog_eco.toml -j 12
--record`` in ``make signoff`` ended in ``SIGNOFF PASS yawl_dlog-eco: 29
passed``; the record is ``runs/signoff.csv``. The frozen design in the same
run: ``SIGNOFF PASS yawl_dlog: 28 passed``, and ``--release`` (with
``--out``) ``SIGNOFF PASS yawl_dlog: 29 passed``. The ECO's ``--release`` run
(``signoff run signoff/yawl_dlog_eco.toml --release -j 14 --out
build/signoff/release_eco``) on the same build ended in ``SIGNOFF PASS
yawl_dlog-eco: 30 passed``, with the figures of the record (setup +2.9 ps, hold
+0.2 ps, power 122.04 mW, 8.23% of cells changed). Its first start was stopped
after the check ``frozen``, before it gave a verdict; it was run again from the
start.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen design (sign-off, stock kit)
     - ECO (sign-off, updated kit)
   * - banned instances
     - 4,380 (6.92%)
     - 0
   * - cells added / removed / resized
     - \-
     - 754 / 0 / 4,457, 8.23% of 63,281 (``make eco-checks``)
   * - setup WNS at SS, func
     - +14.5 ps
     - +2.9 ps
   * - hold WNS at SS / FF
     - +9.0 / +1.0 ps
     - +0.2 / +2.8 ps
   * - pins over the 320 ps slew limit, routing markers
     - 0, 0
     - 0, 0
   * - SLVT share, static IR drop
     - 12.34%, 2.38%
     - 10.35%, 2.38%
   * - power, cell area, wire
     - 121.85 mW, 9,360.26 um2, 487,996 um
     - 122.04 mW, 9,538.89 um2, 496,100 um

Kit update baseline, run second-pass
====================================

The kit update bans ``XOR2xp5`` and ``XNOR2xp5`` in every Vt and every SLVT
cell with four or more inputs, and raises the wire capacitance of M1 to M4 by
10% (Yawl-DLOG specification, Kit update and ECO). Its effect on the design before any
ECO was measured on the final database of run second-pass, which stands in
for the frozen database until that is built again. The database was only
read.

.. code-block:: text

   make eco-kit
   make eco-banned ECO_ODB=$SECOND_PASS/6_final.odb
   make eco-baseline ECO_ODB=$SECOND_PASS/6_final.odb

``$SECOND_PASS`` is the results folder of run second-pass. ``make eco-kit``
writes the updated Liberty (SS, TT and FF in LVT, RVT and SLVT), the list of
banned cells, the layer RC and the extraction rules into ``build/eco/kit``.
It banned 96 cells, the same at every corner: the six small XOR and XNOR cells
and 90 SLVT cells with four or more input pins (37 AO, 30 OA, 14 SIMPLE and
9 SEQ cells, the scan flops ``SDFH`` and ``SDFL`` among them). The input pins
are counted from the pin directions in the Liberty. OpenSTA read the written
SLVT files at SS back with the same pin counts and ``dont_use`` flags.

Banned instances
----------------

Standard cells are all instances except the 10 macros, the 4,817 tap cells
and the filler and decap cells. That is 62,567 cells, the 544 tie cells
included (the flow's count of 62,023 leaves them out). Of these, 4,025 are
banned (6.43%). A cell that synthesis left without its unit's name belongs to
the unit of the nearest named nets and registers that it drives. The final
netlist gives the same counts as the database.

.. list-table::
   :header-rows: 1

   * - banned cell
     - LVT
     - RVT
     - SLVT
   * - ``XOR2xp5``
     - 215
     - 973
     - 109
   * - ``XNOR2xp5``
     - 101
     - 1,471
     - 281
   * - four or more inputs
     - \-
     - \-
     - 875

The 875 SLVT cells are of 42 kinds. The most common are ``OR4x1`` (188),
``SDFHx1`` (89), ``O2A1O1Ixp33`` (86), ``OAI31xp33`` (51), ``AOI211xp5`` (46)
and ``OAI221xp5`` (45).

.. list-table::
   :header-rows: 1

   * - unit
     - banned
   * - coalescer
     - 1,486
   * - filter_bank1
     - 581
   * - dma_ingress
     - 425
   * - run_builder
     - 414
   * - coherent_ingress
     - 397
   * - filter_bank0
     - 363
   * - csr
     - 158
   * - ring_writer
     - 137
   * - regring
     - 56
   * - drain
     - 6
   * - xbar
     - 2

Timing under the new capacitance
--------------------------------

``make eco-baseline`` extracts the routed database twice, with the kit's rules
and with the updated ones, in OpenROAD sessions that do not write the
database. The stock extraction gives exactly the flow's ``6_final.spef``. The
updated rules raise the extracted net capacitance from 87.22 to 93.65 pF
(7.4%), since wires on M5 to M7 keep theirs. Each corner is then timed in a
session of its own, in mode ``func`` with ``constraints/func.sdc`` and
``constraints/interfaces.sdc``, the clock tree built and ``scan_en`` held at
0 as at sign-off. The updated Liberty differs from the stock one only in
``dont_use``, so every change below comes from the capacitance.

.. list-table::
   :header-rows: 1

   * - figure
     - stock kit
     - updated kit
   * - setup WNS at SS (failing endpoints)
     - -0.6 ps (1)
     - -37.7 ps (61)
   * - setup TNS at SS
     - -0.6 ps
     - -281.5 ps
   * - hold at SS
     - -0.6 ps (2)
     - +3.6 ps
   * - setup WNS at FF
     - +187.5 ps
     - +182.9 ps
   * - hold at FF
     - -2.4 ps (2)
     - +0.2 ps
   * - forward-and-merge loop, small XOR and XNOR cells, setup at SS
     - +145.7 ps
     - +125.5 ps
   * - coalescer compares, small XOR and XNOR cells, setup at SS
     - +85.5 ps
     - +59.1 ps

The 61 failing endpoints with the updated kit lie in filter_bank1 (36),
coalescer (9), run_builder (8), filter_bank0 (5), ring_writer (2) and
dma_ingress (1). The worst are an output register of bank 1's eviction FIFO
and the run builder's merge test (``extend_q``):

.. code-block:: text

   baseline updated SS   setup worst    -37.7 ps  total     -281.5 ps  endpoints 61
   filter_bank1.evict_fifo.ev_out[38]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1271.0 1308.7  -37.7 (VIOLATED)
   run_builder.extend_q[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1331.6 1346.2  -14.6 (VIOLATED)

With the stock kit the same FIFO register had +1.0 ps. Hold improves at
both corners, and the two hold misses of the stock kit (scan inputs in
dma_ingress) pass.

The loop's cells are the 506 small XOR and XNOR cells whose nearest named
fanout is an F3 register, the early set and key compare (``f2_same_set``,
``f2_same_key``) or the F1 forwarding (``base_next``) of either bank. The
coalescer's are the 1,256 that drive ``new_target`` or ``e3_hit_q``. Each
figure is the worst path through any of them. Both groups keep the 40 ps that
the Yawl-DLOG specification (Timing budgets) asks of these loops, and no endpoint
through them has less. The slack stored at pins was not used. Paths launched
by ``clk`` carry the state of the ``clk`` to ``ring_clk`` set_max_delay up to
their endpoints, and at one coalescer XNOR the stored slack read 96.8 ps while
the worst path through it had 59.1 ps.

These figures are not sign-off's. Sign-off of the same database, with its own
extraction, gave -18.1 ps of setup at the same endpoint
(``ring_writer.output_gate.icg/ENA``) and +0.5 ps of hold, against -0.6 ps
and -2.4 ps here. The difference was not analysed, so the table compares the
two kits in one method only.

Not measured
------------

* Mode ``shift``, the TT corner, and slew, capacitance and fanout under the
  new capacitance.
* The window check and the run builder merge, the other tightest loops of the
  timing budget. Run builder endpoints fail by up to 14.6 ps with the updated
  kit.
* Paths through the banned SLVT cells, and XOR and XNOR cells at larger drives.
* Sign-off with the updated corners, which needs the ECO's database.
* The new frozen database. ``make eco-banned`` and ``make eco-baseline``
  with the default ``ECO_ODB`` measure it once it is built.

Kit-update ECO, run fifth-pass
==============================

The ECO of ``make signoff`` in run fifth-pass, on that run's signed-off final
database (the frozen design). ``make signoff`` runs ``make eco-kit`` and then
``make eco`` beside the frozen design's sign-off run. The figures before the
ECO come from ``make eco-banned`` and ``make eco-baseline`` on the frozen
database, run by hand in the same checkout; those after its repair stage from
the stage logs and from ``make eco-checks`` with ``ECO_FINAL`` set to the
repair stage's database. The route stage had not finished when this record
was written, so the figures after routing (timing, IR drop, DRC, the ECO's
sign-off run) are not here yet.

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

The route stage legalized the 3,798 new and changed cells (2,175 resized
cells moved), destroyed every wire but the supply's, keeping the guides, and
started the router over the whole design: 39,395 markers after its first
pass, and 378 after its 19th, about two hours in, when this record was
closed. Whether this run reaches 0 markers is not known.

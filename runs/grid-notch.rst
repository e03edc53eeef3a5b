Grid at the inner corner of the L
=================================

The floorplan stage reports 85 warnings ``PDN-0110 No via inserted between M4
and M9`` on VSS, at x = 112.638 to 112.640 um, from y = 2.16 um up to the
notch. They were read on the floorplan database of the current flow
(``2_floorplan.odb``, built from commit 78871d7's flow files) with a short
openroad session that lists the macros, straps and stacks near that line.

The M4 shapes are the VSS pins of bank 1's way 0 and way 1 regfiles
(``filter_bank1.gen_way[0].ram.regfile`` and ``gen_way[1]``, mirrored, from
x = 112.59 um), whose west edge lies on the inner corner of the L. The VSS M9
strap at x = 111.84 to 112.64 um ends 2 nm inside the pins' west ends, so the
macro grid finds a crossing of 2 nm by 0.096 um on each pin row and cannot put
a via there. Each macro has 44 VSS pin rows on M4.

The grid does not mean those pins to be fed from that strap. The macro grid
feeds every third pin row of each bank 1 regfile from the M9 straps that cross
the macro whole (VSS at x = 115.30 and 118.54 um), which is the thinning that
``flow/mesh.tcl`` applies over bank 1 to keep M6 free for routing. Bank 0's
regfiles keep every second row.

.. list-table::
   :header-rows: 1

   * - macro
     - VSS pin rows
     - rows with a stack from M9
     - VDD rows with a stack
   * - bank 1, way 0
     - 44
     - 15
     - 14
   * - bank 1, way 1
     - 44
     - 14
     - 15
   * - bank 0, way 0
     - 44
     - 22
     - 21

The other rows are shapes of the same macro pin and get no stack of their own. Sign-off's grid and IR checks
passed with this grid in runs fifth-pass to seventh-pass (2.38% on VSS), so
the grid was left as it is. The warnings are expected for this floorplan.

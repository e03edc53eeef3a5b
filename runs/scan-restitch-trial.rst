Scan restitch trial
===================

Sessions on the tree stage's database of the flow at commit 78871d7, to judge
``flow/scan_restitch.tcl`` (commit a669835) before the tree stage sources it.
The tree stage was run once with the script sourced after the clock balance,
at a gate penalty of 20 um, and gave the same chains as the script run alone
on the tree stage's database. The global-route stage was run on that database
as built and after the restitch at the final penalty of 40 um. No database is
kept.

Cause
-----

The chains are stitched by location after global placement, before the tree
exists, so most links join flops on different leaf nets and different clock
gates. On the tree stage's database, 9,937 of the 12,818 links between scan
flops join two leaf nets and 8,019 join two clock gates. At FF on placement
estimates 6,761 of the 12,834 ``SI`` pins have less than 10 ps of hold slack,
and 6,501 of those are on links between clock gates. No link within one leaf
net is among them. Hold repair at the global-route stage then puts a hold cell
on more than half of the scan links.

Fix
---

After the clock balance the chains are stitched again. Flops are grouped by the
net on their clock pins, the walk from the scan ports goes on to the nearest
group, and a group under another clock gate counts 40 um farther. Inside a
group the order is nearest neighbour. The walk over all flops of ``clk`` is cut
into the 15 chains, and ``ring_clk`` has one walk of its own. Nets and repair
buffers that the first stitch left without a load are removed (47 of each).

Results
-------

Links and hold slack are read on the tree stage's database, at FF with
``estimate_parasitics -placement``. Routing and hold repair are from the
global-route stage run on each database.

.. list-table::
   :header-rows: 1

   * - figure
     - stitched by location
     - restitched
   * - links across leaf nets
     - 9,937
     - 1,610
   * - links across clock gates
     - 8,019
     - 240
   * - ``SI`` pins under 10 ps of hold slack at FF
     - 6,761
     - 346
   * - ``SI`` pins with negative hold slack at FF
     - 2,504
     - 108
   * - worst ``SI`` hold slack at FF (ps)
     - -71.5
     - -51.1
   * - half-perimeter of the nets into ``SI`` pins (um)
     - 71,174
     - 94,999
   * - global route demand, overflow
     - 814,201, 0
     - 857,360, 0
   * - global route wire length (um)
     - 583,876
     - 611,299
   * - endpoints with hold violations before repair
     - 8,045
     - 2,354
   * - hold cells after the global-route stage
     - 8,351
     - 1,998
   * - hold cells that drive an ``SI`` pin
     - 7,284
     - 355
   * - standard cells after the global-route stage
     - 63,140
     - 56,841
   * - setup WNS and TNS at SS after the global-route stage (ps)
     - -35.8, -255 (39 endpoints)
     - -75.0, -1,398 (147 endpoints)
   * - hold WNS at FF after the global-route stage (ps)
     - -43.6 (95 endpoints)
     - -6.6 (8 endpoints)

The gate penalty was set from sessions on the same database:

.. list-table::
   :header-rows: 1

   * - penalty (um)
     - links across clock gates
     - ``SI`` pins under 10 ps at FF
     - flop-to-flop link length (um)
   * - 0
     - 1,218
     - 1,050
     - 38,923
   * - 10
     - 514
     - 550
     - 39,289
   * - 20
     - 350
     - 415
     - 40,393
   * - 40
     - 240
     - 346
     - 42,184

The scan flops of ``clk`` hang on 1,504 leaf nets (8 flops at the median) under
176 clock gates and the ungated tree, and those of ``ring_clk`` on 112 leaf nets
under 34 gates and the ungated tree, so about 210 links must cross a gate.
Location stitching gives 17,659 um of flop-to-flop link length.

Notes
-----

Links within a leaf net are 2.0 um long at the median against 1.24 um with
location stitching, which adds 33% to the half-perimeter of the scan nets. Run
third-pass trial lost global routing with chains stitched by clock-gate branch
and links 56% longer. Here global routing ends without overflow, and demand
rises by 5.3%.

Setup at the global-route stage is worse after the restitch. The worst path
(-75.0 ps, ``filter_bank1.f3_evict[1]`` to ``row_data[16]`` of lane 0, row 5
of the eviction FIFO) runs through two hold cells, ``hold13706`` and
``hold13707`` (HB4xp67, 119 and 148 ps at SS), and the second drives the
flop's ``D`` pin. In the build without the restitch that ``D`` pin has no hold
cell, but its ``SI`` pin has one, and hold repair ended with 95 endpoints
still failing. The likely reading is that repair, with far fewer scan links to
pad, went on to functional hold endpoints that it had left before, and padded
them at the cost of setup (1,643 hold cells off the scan links, against 1,067
without the restitch). This was not confirmed, and setup after detailed
routing and the post-route repair was not measured.

The restitched chains pass the floorplan and scan check and ``make scan-sim``
(SCAN PASS, 16 chains, 799 or 800 flops in each ``clk`` chain and 842 in chain
15). With the ``SI`` pin of one flop of chain 3 taken off its net in a copy of
the database, the check fails on ``chain_3`` and ``chain_balance`` and the
shift simulation fails on chain 3. Detailed routing and sign-off were not run.

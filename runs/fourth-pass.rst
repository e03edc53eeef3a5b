Run fourth-pass
===============

Run fourth-pass is ``make signoff`` from a clean checkout of commit 78b4fcc, at
8 threads. Later commits were pulled into the checkout before the stages that
they touch ran: those up to e0f91ac (routing rounds of the post-route stage,
ECO routing, a hand-off view at TT) during global routing, and 8aea21c during
the post-route stage, which had stopped. From the post-route stage on, the
recipe's remaining commands ran from 8aea21c, by hand in the same order, with
the ECO started as soon as the final database existed. The RTL is that of
commit 855dce0, as in run third-pass. What changed against run third-pass, each with
its cause (runs/route-eco-trial.rst has the trial that found them):

- ``flow/margins.sdc`` keeps the clock's 8 ps of hold uncertainty on the loop
  registers, whose setup uncertainty it raises. A pin's uncertainty replaces
  the clock's, so the flow's hold repair had seen none on them, and sign-off
  found the scan links into them 8 ps short.
- The scan stitch gives every ``scan_out`` port a buffer of its own, since it
  joins the ports after the flow's port buffering (``scan_out[15]`` had none).
- A post-route stage (``make route-eco``): clock buffers for the register clock
  pins over 50 ps at TT, setup repair at SS and hold repair at SS, TT and FF on
  the extracted wires, then legalization of the new and resized cells alone and
  an incremental route of their nets.
- ``make signoff`` goes on to the kit-update ECO on the final database, its own
  checks and views, and its sign-off run.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - stage
     - time (min)
     - notes
   * - synthesis, floorplan, placement
     - 10
     - scan chains stitched by location, each ``scan_out`` behind its own buffer
   * - clock tree and balance
     - 8
     - 380 delay buffers in eight rounds; register arrivals at SS on global routes from 391.9 to 609.5 ps before and from 470.1 to 603.1 ps after (median 493.0 ps)
   * - global route and repair
     - 38
     - no overflow; hold repair found 8,045 endpoints under its 10 ps margin (5,734 in run third-pass), since the loop registers now keep their hold uncertainty
   * - detailed route
     - 33
     - 0 markers
   * - route repair
     - 3
     - before: setup -64.2 ps at SS, hold -32.2 ps at SS and -52.1 ps at FF; after 129 threshold-voltage swaps: setup +0.4 ps, hold -9.7 ps at SS and -45.7 ps at FF
   * - post-route stage, first try (commit 101ce0c)
     - 74
     - one clock buffer (worst register clock pin at TT from 63.0 to 43.4 ps); setup repair at SS to +8.8 ps; hold repair to +9.0, +6.5 and +5.0 ps at SS, TT and FF; 37 new and 15 resized cells, 116 nets to route again. The router stopped twice with DRT-1231 on untouched pins; the third round, with every signal wire destroyed and the clock wires kept, ended at 703 markers, and the fourth was stopped
   * - post-route stage, again (commit 8aea21c)
     - 46
     - the same repairs; every wire but the supply's destroyed, one router run of 39 minutes to 0 markers

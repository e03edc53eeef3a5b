Run route-eco-trial
===================

Run route-eco-trial tried the post-route stage of commit 78b4fcc on a copy of
run third-pass's router database (``5_2_route.odb`` after its threshold-voltage
swaps), at 8 and then 4 threads, before the same stage ran in run fourth-pass.
It decided three of the fixes in run fourth-pass.

Hold: the flow saw 8 ps less than sign-off
------------------------------------------

Route repair in run third-pass read hold at -2.3 ps (SS) and +0.1 ps (FF),
while sign-off read -10.2 ps and -7.4 ps. On the worst sign-off endpoint
(``drain.hoff_prod_ptr[4]`` to the SI pin of
``filter_bank0.evict_fifo.gen_lane[1].gen_row[2].row_data[44]``), the flow's
report has the same launch and capture clock arrivals as sign-off's (413.9 and
467.3 ps at SS) but no clock uncertainty, where sign-off has the clock's 8 ps.
``flow/margins.sdc`` gives the loop registers a setup uncertainty of 70 ps on
their clock pins, and a pin's uncertainty replaces the clock's for both checks,
so the flow's hold repair saw none on the registers of the filter banks, the
coalescer, the run builder and the ingress buffers. The file now sets the
clock's 8 ps of hold uncertainty on those pins too. With it, the flow read
-10.2 ps at SS, -5.1 ps at TT and -7.9 ps at FF on the same database, as
sign-off did.

Clock slew at TT
----------------

The flow reads the pin of run third-pass's miss,
``ring_writer.g_slot[1].slot_held_q[59]/CLK``, at 72.2 ps at TT, as sign-off
does. Its leaf buffer stands at x = 84.6 um and drives six registers spread
from x = 77.1 to 107.0 um over 23.6 fF; the last 22.9 ps of the clock path are
wire. Sizing the buffer up does not shorten the wire, so
``flow/clock_slew.tcl`` gives each register clock pin over 50 ps at TT a
BUFx8 of its own at the pin's place. It found three pins, one each on the leaf
nets of ``g_slot[0]``, ``g_slot[1]`` and ``g_slot[3]``, and after three buffers
the worst register clock pin read 44.3 ps at TT.

Setup and hold repair
---------------------

With the hold uncertainty in place, ``flow/route_eco.tcl`` on the same
database (extracted wires, SS, TT and FF loaded):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after setup repair
     - after hold repair
   * - setup WNS at SS
     - -3.6 ps
     - +3.3 ps
     - +3.3 ps
   * - hold WNS at SS / TT / FF
     - -10.2 / -5.1 / -7.9 ps
     - unchanged
     - +5.3 / +5.2 / +5.0 ps

Setup repair resized 52 cells and added 3 buffers on 47 endpoints; hold repair
added 830 buffers on 887 endpoints under the 5 ps margin. 1,939 nets had new
connections.

Routing the changed nets
------------------------

The first detailed route of the changed nets among the old wires stopped with
DRT-1231 on ``filter_bank0.written_state[16]/SE``; with that net's wires
destroyed too, the second round ended at 2,392 markers and did not move. A
third round with the wires of the 1,350 marked nets destroyed started at
13,569 markers (shorts and end-of-line spacing on M2 to M6) and was stopped.
Run fourth-pass then met the same on far fewer nets (see its record), and the
post-route stage and the ECO's route now destroy every wire but the supply's
before their first round and route the whole design again on its guides
(``ROUTE_ECO_SCOPE`` and ``ECO_ROUTE_SCOPE`` = ``all``).

The ECO on run third-pass's database
------------------------------------

The ECO's stages ran on run third-pass's final database with the updated kit.
Swap and repair (``make eco-repair``), at SS and FF with the extraction of the
updated rules:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS
     - hold WNS at SS / FF
   * - after the swaps
     - -34.9 ps
     - -10.3 / -7.2 ps
   * - slew and capacitance repair
     - -51.0 ps
     - -10.3 / -10.4 ps
   * - setup repair
     - +10.2 ps
     - -10.3 / -10.4 ps
   * - hold repair with ``-allow_setup_violations``
     - -109.7 ps
     - +10.1 / +10.0 ps
   * - hold repair without it (the ECO's script now)
     - +10.2 ps
     - +10.1 / +10.0 ps

A first route stage that kept every wire but the signal nets' ran the router
for two hours; it was still at 8 markers after its 39th iteration and was
stopped. The route stage now destroys the clock wires too and ends each
router run after 20 iterations (``ECO_ROUTE_END_ITER``).

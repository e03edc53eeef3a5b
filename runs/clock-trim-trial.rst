Clock trim trial
================

Scratch sessions on run fourth-pass's databases, at SS, commit 2867794 for the
trim. No database was written. They decided the port-register clock trim that
the post-route stage has run since that commit.

The miss
--------

Sign-off of run fourth-pass::

   port_skew/func/SS/clk  0.068095 ns (at most 0.05), ring_writer.log_data[375]$_DFFE_PP_/CLK
                          at 0.3614, mean 0.4295; 58 of 1025 port registers over
   setup/func/SS          -6.8 ps on 23 endpoints, log_ready to ring_writer.log_data D

``make clock-report`` on the stages of that run, ``clk`` over every register
at SS, and the output register's branch (``ring_writer.output_gate``, 558
registers) against the mean of all:

.. list-table::
   :header-rows: 1

   * - database, parasitics
     - all registers min / mean / max (ps)
     - output branch min / mean / max (ps)
     - output branch off the mean (ps)
   * - ``5_1_grt``, global routes
     - 414.0 / 493.2 / 586.8
     - 414.0 / 454.5 / 468.3
     - -38.7
   * - ``5_2_route_drt``, router's extraction
     - 391.0 / 460.0 / 545.6
     - 391.0 / 427.8 / 441.4
     - -32.2
   * - ``6_final``, final extraction
     - 387.0 / 460.0 / 546.5
     - 387.0 / 426.1 / 439.8
     - -33.9

The clock balance had ended with every register at 470.1 ps or later on its own
global routes. The tree's cells on the path to the output register are the same
in the tree stage's, the global-route stage's and the final database; what moves
is the reading of the wires.

Estimate against extraction
---------------------------

Every register of ``clk`` timed twice, on the global-route database routed again
with the balance's settings (adjustment 0.25, clock on M5 to M7) and on the final
extraction. The final reads 47.9 ps earlier on average, with a standard deviation
of 14.9 ps between registers (from -109.9 to +11.0 ps). By unit:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - estimate mean (ps)
     - final mean (ps)
     - shift (ps)
   * - ``coalescer``
     - 1,781
     - 505.4
     - 459.8
     - -45.6
   * - ``filter_bank0``
     - 2,738
     - 498.3
     - 460.3
     - -37.9
   * - ``filter_bank1``
     - 2,751
     - 511.0
     - 458.7
     - -52.3
   * - ``ring_writer`` without the output register
     - 1,721
     - 524.2
     - 467.1
     - -57.1
   * - ``ring_writer.log_data``
     - 512
     - 493.3
     - 427.2
     - -66.1

The estimate is furthest off at the ring writer and bank 1, the two crowded
regions, so a balance on it leaves those branches early once the wires are
extracted. Along the path to ``log_data[0]`` the estimate reads the clock root's
top levels 31 ps later than the stored global routes (``clkbuf_leaf_22_clk`` at
236.5 against 205.1 ps), and the final extraction 22 ps earlier again (183.2 ps).
Why the estimate differs by region was not found.

The trim
--------

``flow/clock_trim.tcl``, in the post-route stage after the clock slew buffers,
on ``5_2_route_swap.odb`` with the router's extraction at SS, TT and FF. Port
registers are those that end a path from a data input or start a path to a data
output (clock and scan ports left out): 1,003 of ``clk``, against sign-off's
1,025. The target is their 75th percentile, 455.6 ps. A branch whose latest port
register lies half a buffer's delay (30 ps) or more before it gets a chain of
BUFx2 in front of it; otherwise the walk goes on below it.

.. list-table::
   :header-rows: 1

   * - round
     - buffers
     - port registers min / mean / max at SS (ps)
   * - before
     - \-
     - 391.0 / 440.6 / 466.4
   * - 1
     - 10
     - 412.0 / 449.5 / 466.4
   * - 2
     - 10
     - 404.0 / 453.3 / 466.4
   * - 3
     - 3
     - 442.0 / 454.1 / 475.6
   * - 4
     - 0
     - 442.0 / 454.1 / 475.6

A buffer in front of one branch lightens its parent net, so its siblings come
earlier; that is why round 2 ended lower than round 1 at its minimum. The stage's
figures after the trim and before its repairs: setup +2.1 ps at SS (+0.4 before);
hold -23.4, -32.1 and -45.7 ps at SS, TT and FF (-9.7, -32.1 and -45.7 before).
The new hold misses are scan links into ``log_data`` and ``log_addr`` (about 70
endpoints), which the stage's hold repair takes next. The routed result is in
run fifth-pass.

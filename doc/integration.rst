===========================
Yawl-DLOG integration notes
===========================

The chip holds two copies of ``yawl_dlog``, one for each x16 port. Both use
the same hand-off views, and the RTL is instantiated with no parameter
override, so the copies are identical. Each copy's CXL controller sits in the
copy's notch, and its write-record arbiter sits against the copy's west edge.

Outline
=======

The block is an L. Its bounding rectangle has sides of 3:2, and the northeast
quarter is the notch that the controller fills. The die is 225.18 x 150.12 um
and the notch runs from (112.59, 75.06) to the die's northeast corner. This
outline was derived in run second-pass from the frozen RTL and stays fixed. The LEF gives the outline as an
OVERLAP polygon in the shape of the L and has no obstruction in the notch, and
the GDS boundary is the L, so the controller can be placed in the notch
without overlap. Inside the L the
block uses all layers up to M9, and chip signals must not cross it.

Pins
====

=============  =================================================================
edge           pins
=============  =================================================================
west           both write-record ports, facing the arbiter
notch          hand-off and log channel, in the order of the Yawl-DLOG interface
               specification (Notch pins)
south          register ring, ``clk``, ``ring_clk``, both resets, scan
=============  =================================================================

The controller's pins must follow the notch sequence so that the log and
hand-off routes do not cross. Port budgets, drivers and loads are given in the
interface specification (Ports). The 400 ps input budget of the write-record
ports assumes that the arbiter's output flops stand next to the west edge.

Clocks and resets
=================

``clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, and the two are
asynchronous. ``ring_clk`` must run whenever the core is to leave reset,
because the core waits for a configuration copy that the ring side sends. At
other times it may stop. The core goes on logging and handing off, and
register access and counter copies resume when it runs again.

Both resets are active low and can be applied alone. Each must stay low for
at least two rising edges of its own clock. Each is released through a
synchronizer inside the block, so the release can come at any time. A release
taken from a flop on the same clock gives the exact edge counts of the
interface specification (Resets), and any other release can add one edge.

After ``ring_rst_n`` rises the node ignores frames until the cycle given in
the interface specification (Resets). The ring controller must not send a
frame before that cycle, because the node drops all frames that it ignores,
frames for nodes further on included. A controller that releases
``ring_rst_n`` from a ``ring_clk`` flop can count the edges. Frames that were
in flight when the reset was asserted are lost and must be sent again.

At power-up ``ring_rst_n`` is released first, or with ``rst_n``. The core
waits after its own release for the configuration copy, which the ring side
sends only once it has left reset, so releasing ``rst_n`` first costs time but
no function.

After ``rst_n`` rises the write-record ports stay not ready until the banks
are initialized and the configuration copy has landed, about 1.4 us at the
specified clock rates (the interface specification, Resets, gives the bench
figure). Nothing outside needs to count these cycles, since ready shows it.

Software
========

A core reset loses all pages that the block held and had not yet written to
the host ring, so software treats all tracked pages as dirty after one. The
configuration comes back to the core by itself, because the ring-domain
registers survive the core reset. Software then does the following.

#. It expects the producer pointer to restart at its own ``RING_CONS``, so
   the ring is empty and the next line goes to the slot that it reads next.
   Lines it had not read yet stay in host memory until new lines overwrite
   them.
#. It reads counters only after their first copy, because a counter read
   returns the value from before the reset until then.

A ring reset alone returns all configuration registers to their reset values,
while the core keeps logging with its last committed copy. Software then
writes every configuration register it relies on again and writes
``CFG_COMMIT``. Once ``CFG_COMMIT`` reads 0 the core has taken the whole new
set at one edge. A new consumer pointer is written to ``RING_CONS`` as
usual and takes effect on its own.

A hand-off follows the four-phase sequence of the interface specification
(Hand-off), and ``hoff_prod_ptr`` is read while ``hoff_ack`` is high. Between
hand-offs, and while a drain waits on a full ring, software finds how far the
ring is filled from ``CNT_LINES`` as the interface specification (Reading the
ring from the register ring) describes, and consumes by it. It must not wait
for ``hoff_ack`` before it consumes.

Scan
====

The block has 16 scan chains. ``scan_in[14:0]`` and ``scan_out[14:0]`` are
chains on ``clk``, and ``scan_in[15]`` and ``scan_out[15]`` serve the chain on
``ring_clk``. In shift mode both clocks run at 100 MHz and ``scan_en`` and
``scan_mode`` are high. ``scan_en`` opens all clock gates. ``scan_mode``
passes ``rst_n`` and ``ring_rst_n`` straight past their synchronizers, so the
tester controls the resets directly. In functional mode both are held at 0.

The chains are stitched in the layout, so the RTL ties ``scan_out`` low and
leaves ``scan_in`` unused. A chip simulation on RTL sees no scan path, and
chip scan tests need the netlist. In run trial-place each ``clk`` chain holds
764 or 765 flops and the ``ring_clk`` chain 841. In run second-pass, the
frozen design's layout, each ``clk`` chain holds 799 or 800 flops and the
``ring_clk`` chain 842, and runs third-pass to fifth-pass and eighth-pass
have the same lengths. Each ``scan_out`` port is driven by a buffer of its
own.

Supply
======

``VDD`` and ``VSS`` are the block's M9 straps. They are vertical, 0.8 um
wide and 3.24 um apart for each net, with VDD and VSS alternating 1.62 um
apart, as given in the specification (Power grid). Sign-off measures the
block's static drop from these pins, and the drop of the chip's grid above
them adds to it. The chip must feed each strap through V9 along its length, at
intervals of no more than 20 um, which keeps the drop along a strap under
0.5 mV at the block's average current density. A strap fed only at its ends
would drop about 24 mV.

In run fifth-pass, as in runs third-pass and fourth-pass, the block's own
static drop was 16.7 mV (2.38%) on the worst rail (VSS), at regfiles of bank
1, against the block's limit of 2.5%. The chip's budget for its grid above the straps is what
remains of its total after these figures.

Hand-off views
==============

``make handoff`` builds the views below from the final database into
``build/handoff``, and ``make eco-handoff`` builds the same views of the
kit-update ECO into ``build/eco/handoff``, with the updated Liberty. A chip
built with the updated kit takes the ECO's views.

The views to integrate are release 1.0's, built at commit 4cceb2d, because
the layout of the current RTL is not signed off yet (see the README). Release
1.0's frozen design and ECO both passed sign-off under the limits of their
time (runs fifth-pass to seventh-pass). In the current layout, run
eleventh-pass, the frozen design passes every check but the power goal, and
its ECO misses setup by 19.2 ps at SS (see the README). Both layouts have the outline fixed
in run second-pass.

The chip balances its clocks to the block's insertion delay, the mean clock
arrival at the block's port registers, which sign-off gives as follows.

=============  ============  ===========================
run            clock         SS / TT / FF
=============  ============  ===========================
ninth-pass     ``clk``       374.5 / 272.9 / 215.0 ps
ninth-pass     ``ring_clk``  215.7 / 154.1 / 119.3 ps
eleventh-pass  ``clk``       332.8 / 240.0 / 187.9 ps
eleventh-pass  ``ring_clk``  213.6 / 152.3 / 117.8 ps
=============  ============  ===========================

Hold at FF inside the block has +1.0 ps at sign-off in run fifth-pass (release
1.0), +3.5 ps in run ninth-pass and +5.2 ps in run eleventh-pass. The margin is small, so the chip should check hold on the paths
through the block's ports with the block's netlist and SPEF as well as with its
timing views. The timing views
rest on the macros' typical-only models, so their macro arcs are estimates. Each timing view
is written in a session with one corner loaded, and without the input
driving cell, which the chip's netlist supplies.

=============  ==============================================================
view           content
=============  ==============================================================
GDS            layout, with the L as its boundary
LEF            L outline as an OVERLAP polygon, pins, obstructions inside the L
Liberty        timing model for each mode at SS, TT and FF
netlist        Verilog netlist with the scan chains
SPEF           extracted parasitics, one set of rules for all corners
SDC            constraints of the functional and shift modes
=============  ==============================================================

What the ECO changes
====================

The kit update bans XOR2xp5 and XNOR2xp5 in every threshold voltage and every
SLVT cell with four or more inputs, and adds 10% to the capacitance of M1 to
M4. The ECO keeps the macros, pins, outline and the M8/M9 grid of the frozen
design, so the LEF's outline, pins and supply straps and the chip's floorplan
stay as they are: its own checks and sign-off's frozen group found them equal
on the routed ECO of run seventh-pass. It swapped 4,380 banned instances for
permitted cells of the same function and, with its repairs, changed 5,211
cells (754 new, 4,457 resized, 8.23% of the standard cells), the last 18 of
them by threshold voltage alone, one scan flop among them. Every signal net was
routed again, the clock nets on the frozen design's guides, and one access via
of the scan-enable net ``net12599`` was moved by a scripted wire edit. Its
sign-off run in run seventh-pass passed (setup +2.9 ps at SS, hold +0.2 ps at
SS and +2.8 ps at FF, port skew 24.3 ps, IR drop 2.38%), so a chip built with
the updated kit takes the ECO's views (``runs/eco.rst``).

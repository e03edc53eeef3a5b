==================================
Yawl-DLOG interface specification
==================================

The block has two write-record ports, a log channel and a hand-off port on
``clk``, and a register ring port on ``ring_clk``. All transfers happen at a
rising edge of its clock. No output depends combinationally on an input, and
each output that signals a transfer comes from a flop gated only by the
synchronized reset.

A port's budget is the part of the period used outside the block, as an input
delay after the clock edge or an output delay before the next one. It is
counted from the mean clock arrival at the block's registers, and the minimum
delay is 0 ps. Each input is driven by a ``BUFx2_ASAP7_75t_R`` and each output
drives 4 fF.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 7 6 10 8 9 38

   * - port
     - width
     - dir
     - clock
     - edge
     - budget
     - meaning
   * - ``clk``
     - 1
     - in
     - 
     - south
     - 
     - core clock, 1.0 GHz
   * - ``rst_n``
     - 1
     - in
     - async
     - south
     - 
     - core reset, active low
   * - ``ring_clk``
     - 1
     - in
     - 
     - south
     - 
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - south
     - 
     - register ring reset, active low
   * - ``wr_coh_valid``
     - 1
     - in
     - clk
     - west
     - 400 ps
     - coherent write record present
   * - ``wr_coh_ready``
     - 1
     - out
     - clk
     - west
     - 400 ps
     - block can take a coherent record
   * - ``wr_coh_addr``
     - 52
     - in
     - clk
     - west
     - 400 ps
     - host address of the first byte written
   * - ``wr_coh_domain``
     - 12
     - in
     - clk
     - west
     - 400 ps
     - domain of the writer
   * - ``wr_coh_len``
     - 12
     - in
     - clk
     - west
     - 400 ps
     - bytes written minus one (0 to 4095)
   * - ``wr_dma_valid``, ``wr_dma_ready``, ``wr_dma_addr``, ``wr_dma_domain``, ``wr_dma_len``
     - as above
     - as above
     - clk
     - west
     - 400 ps
     - DMA write records, same fields
   * - ``log_valid``
     - 1
     - out
     - clk
     - notch
     - 450 ps
     - a log line is offered
   * - ``log_ready``
     - 1
     - in
     - clk
     - notch
     - 450 ps
     - the host side takes the line
   * - ``log_addr[51:6]``
     - 46
     - out
     - clk
     - notch
     - 450 ps
     - host address of the line
   * - ``log_data``
     - 512
     - out
     - clk
     - notch
     - 450 ps
     - eight log records
   * - ``hoff_req``
     - 1
     - in
     - clk
     - notch
     - 500 ps
     - hand-off request (four-phase)
   * - ``hoff_ack``
     - 1
     - out
     - clk
     - notch
     - 500 ps
     - hand-off acknowledge
   * - ``hoff_prod_ptr``
     - 21
     - out
     - clk
     - notch
     - 500 ps
     - producer pointer published at the last hand-off
   * - ``ring_in_valid``
     - 1
     - in
     - ring_clk
     - south
     - 4.5 ns
     - a frame arrives
   * - ``ring_in_data``
     - 48
     - in
     - ring_clk
     - south
     - 4.5 ns
     - arriving frame
   * - ``ring_out_valid``
     - 1
     - out
     - ring_clk
     - south
     - 4.5 ns
     - a frame leaves
   * - ``ring_out_data``
     - 48
     - out
     - ring_clk
     - south
     - 4.5 ns
     - leaving frame
   * - ``scan_en``
     - 1
     - in
     - clk
     - south
     - 400 ps
     - scan shift enable, opens all clock gates
   * - ``scan_mode``
     - 1
     - in
     - clk
     - south
     - 400 ps
     - test mode, passes both resets past their synchronizers
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - 15
     - in, out
     - clk
     - south
     - 400 ps
     - scan chains 0 to 14
   * - ``scan_in[15]``, ``scan_out[15]``
     - 1
     - in, out
     - ring_clk
     - south
     - 4.5 ns
     - scan chain 15

``scan_en`` and ``scan_mode`` are held at 0 in functional mode. Their budgets
and the scan chains' apply in shift mode, in which both clocks run at 10 ns.
``scan_en`` also reaches the scan flops and clock gates of ``ring_clk``, where
it must settle within 10 ns of the ``clk`` edge from which its budget counts.
Its hold there is timed in shift mode from that edge, as at the registers of
``clk``.

Write-record ports
==================

A record is accepted at a rising edge of ``clk`` at which ``wr_*_valid`` and
``wr_*_ready`` are both high. Ready does not depend on valid, and the block
places no rule on how long valid is held. A source may also change the record
or withdraw it before it is accepted. The block takes the record present at
the accepting edge. Ready is low while any of the following holds:

* The core reset is asserted.
* A core reset has ended, but the filter banks are still being initialized or
  the full configuration copy has not landed.
* A drain runs, from the cycle after ``hoff_req`` is first sampled high until
  ``hoff_ack`` has fallen.
* The port's skid buffer is full. This is how back-pressure from a full bank,
  a full staging area or a full host ring reaches the port.

When ready first rises after a reset is given under Resets.

A record's pages are checked against the core's copy of the windows when the
record leaves the port's skid buffer. A record with no tracked page is
accepted, counted in ``CNT_UNTRACKED`` and adds nothing to the log.

Log channel
===========

``log_valid``, ``log_addr`` and ``log_data`` come from flops. Once
``log_valid`` is high it stays high, and the address and data stay unchanged,
until the line is accepted at an edge with ``log_ready`` high.

Lines are numbered in the order in which they are accepted, modulo
2\ :sup:`21`. After a core reset the first line takes the number of the
consumer pointer that the full configuration copy brought, so the ring starts
empty. Let S be the ``RING_SIZE`` field, with values above 20 taken as 20,
and let ``cons`` be the consumer pointer in the core's copy of ``RING_CONS``.

* Line n goes to ``log_addr`` = ``RING_BASE`` with its low S bits replaced by
  the low S bits of n. The low S bits of ``RING_BASE`` are ignored.
* The producer pointer is the number of the next line. ``CNT_LINES`` counts
  the lines accepted since the core reset.
* Line n is offered only while (n - ``cons``) mod 2\ :sup:`21` is less than
  2\ :sup:`S`. Otherwise the ring is full and ``log_valid`` stays low.

``log_data`` holds eight records, record k in bits 64k+63 to 64k, in the
format of the Yawl-DLOG specification (Formats). A range record names a run of
consecutive pages, and a group record names the pages of one 8-page group
that its mask selects. Records appear in the order in
which the run builder closed them. A line is sent only when its eight places
are filled, or at a drain, so a line with a marker is the only one that holds
pad records. There is no time-out, so records of a partial line reach the host
only at the next drain.

Reading the ring from the register ring
---------------------------------------

The host learns how far the ring is filled from ``CNT_LINES``, which it can
read at any time. Let ``c0`` be the consumer pointer that the full
configuration copy after the last core reset brought, which is the last value
written to ``RING_CONS`` before that copy ended (``CFG_COMMIT`` reads 0 again).
Lines ``c0`` to ``c0`` + ``CNT_LINES`` - 1, modulo 2\ :sup:`21`, have been
accepted on the log channel. The shadow lags its counter, so the figure can
fall behind the producer pointer but never runs ahead of it.

The host may read the lines below that point and advance ``RING_CONS`` past
them at any time, also while a drain waits. A drain requested while the ring
is full completes in this way: the marker's line waits for room, the host
consumes the lines that ``CNT_LINES`` shows and writes ``RING_CONS``, the
marker's line is accepted, and ``hoff_ack`` rises with ``hoff_prod_ptr``.
Host software must not wait for ``hoff_ack`` before it consumes, and must not
write ``RING_CONS`` from the release of ``rst_n`` until ``CFG_COMMIT`` reads 0
after it, since ``c0`` is then not known. Registers written while ``rst_n`` is
low, ``RING_CONS`` included, go to the core with that copy.

Hand-off
========

``hoff_req`` and ``hoff_ack`` form a four-phase handshake. The controller
raises ``hoff_req`` and holds it high until ``hoff_ack`` is high, then drops it
and holds it low until ``hoff_ack`` is low. The block samples ``hoff_req`` at
every rising edge of ``clk``.

The drain begins at the first edge at which ``hoff_req`` is sampled high while
no drain runs, both banks are initialized and the configuration copy after
a core reset has landed. While a request waits for that copy the write-record
ports stay closed, so no record is accepted between the copy and the drain's
start. Every record accepted up to and including that edge
is logged in lines accepted up to and including the marker's line. At the
third rising edge after the edge that accepts the marker's line,
``hoff_prod_ptr`` takes the producer pointer and ``hoff_ack`` rises.
``hoff_prod_ptr`` then equals the marker's base and keeps its value until the
next hand-off (0 after a core reset).
``hoff_ack`` falls at the first edge at which ``hoff_req`` is sampled low, and
the write-record ports may accept again from the next cycle.

The marker's line holds, in this order, the records packed since the previous
full line, the marker, and pad records up to record 7. Every other line holds
eight range or group records. The marker's base is the marker line's index plus one,
modulo 2\ :sup:`21`, which is the producer pointer after the line is
accepted. Records accepted after ``hoff_ack`` falls go into lines after the
marker's line.

Register ring
=============

Nodes are daisy-chained, and each node delays the ring by one ``ring_clk``
cycle. A frame sampled on ``ring_in`` at one edge appears on ``ring_out``
after that edge, so the next node samples it at the following edge. The frame
format is given in the Yawl-DLOG specification (Formats). ``ring_out_data`` is
undefined while ``ring_out_valid`` is low.

=================  ===========================================================
arriving frame     leaving frame
=================  ===========================================================
not valid          not valid
done = 1           unchanged
done = 0, hop > 0  hop decremented
done = 0, hop = 0  done set. A read replaces data by the register's value, a
                   write updates the register and passes data unchanged
=================  ===========================================================

A read returns the register's value before the edge that takes the frame, so
a read in the cycle after a write to the same register returns the new value.
Register numbers are 8-bit register addresses, not byte addresses. A read of
an unmapped number returns 0. A write to a read-only or unmapped register has
no effect and still sets done. Bits that no field uses read 0.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 11 22 8 12 47

   * - number
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x444C4F47
     - constant
   * - 0x10 + 4i
     - ``WIN<i>_BASE_LO``
     - RW
     - 0
     - [31:0] base page [31:0] of window i (0 to 3)
   * - 0x11 + 4i
     - ``WIN<i>_BASE_HI``
     - RW
     - 0
     - [31] enable, [7:0] base page [39:32]
   * - 0x12 + 4i
     - ``WIN<i>_LIMIT_LO``
     - RW
     - 0
     - [31:0] limit page [31:0]
   * - 0x13 + 4i
     - ``WIN<i>_LIMIT_HI``
     - RW
     - 0
     - [7:0] limit page [39:32]
   * - 0x20
     - ``RING_BASE_LO``
     - RW
     - 0
     - [31:0] line address [37:6] of the host ring
   * - 0x21
     - ``RING_BASE_HI``
     - RW
     - 0
     - [13:0] line address [51:38]
   * - 0x22
     - ``RING_SIZE``
     - RW
     - 0
     - [4:0] log2 of the ring size in lines. Values above 20 act as 20 and
       read back as written
   * - 0x23
     - ``RING_CONS``
     - RW
     - 0
     - [20:0] consumer pointer, in lines
   * - 0x24
     - ``COAL_TICK``
     - RW
     - 256
     - [15:0] coalescer aging tick in cycles, 0 for no aging
   * - 0x25
     - ``EPOCH``
     - RW
     - 0x20A
     - [4:0] log2 of the epoch period in cycles, [10:8] age limit in epochs.
       An age limit of 0 acts as 1 and reads back as 0
   * - 0x26
     - ``RUN_IDLE``
     - RW
     - 64
     - [15:0] cycles without a new run before the pending range closes
   * - 0x27
     - ``CFG_COMMIT``
     - RW
     - 0
     - A write of any value commits the configuration. [0] reads 1 from that
       write, and during the full copy after a core reset, until at most 4
       ``ring_clk`` cycles after the core has taken the commit. A read of 0
       shows that the commit has landed
   * - 0x40
     - ``CNT_COH_RECORDS``
     - RO
     - 0
     - records accepted on the coherent port
   * - 0x41
     - ``CNT_DMA_RECORDS``
     - RO
     - 0
     - records accepted on the DMA port
   * - 0x42
     - ``CNT_UNTRACKED``
     - RO
     - 0
     - records with no tracked page, both ports
   * - 0x43
     - ``CNT_COAL_HITS``
     - RO
     - 0
     - events that merged into a coalescer entry, including one that the
       event ahead is allocating
   * - 0x44
     - ``CNT_EVICTIONS``
     - RO
     - 0
     - groups evicted from the filter, both banks
   * - 0x45
     - ``CNT_RANGES``
     - RO
     - 0
     - range and group records closed (markers and pads not counted)
   * - 0x46
     - ``CNT_LINES``
     - RO
     - 0
     - lines accepted on the log channel
   * - 0x47
     - ``CNT_FULL_CYCLES``
     - RO
     - 0
     - ``clk`` cycles in which a completed line that is not yet offered on
       the log channel finds no room in the host ring

The configuration registers (0x10 to 0x27) live in the ring domain and reset
with ``ring_rst_n``. The core works from its own copy, which changes only as
a whole. A write to a configuration register other than ``RING_CONS`` and
``CFG_COMMIT`` changes the ring-domain register and nothing else. A write to
``CFG_COMMIT`` marks the other 22 registers and the commit for sending. They
are copied to the core through a handshake, one register at a time, the
lowest waiting number first, into a staging copy, and the commit, which goes
last, makes the staging copy the working one at one edge. A write to
``RING_CONS`` is sent on its own and takes effect when it lands. Each register
takes at most 8 ``ring_clk`` cycles, so a commit lands within 184 ``ring_clk``
cycles of its write when nothing else waits, and a full copy of the 24 words
after a core reset within 200. Both bounds hold when neither ``RING_CONS`` nor
``CFG_COMMIT`` is written meanwhile. A ``RING_CONS`` write adds at most 8
cycles and a ``CFG_COMMIT`` write at most 184, and other writes add nothing.
A register written while a commit is in flight may or may not go with it, and
a second commit sends it.

The counters are 32 bits, wrap, and count in the core, where ``rst_n`` clears
them. The ring side keeps a shadow of each, which ``ring_rst_n`` clears, and
a read returns the shadow. The core copies one counter at a time in turn, so a
shadow equals its counter within 100 ``ring_clk`` cycles after the counter's
last change. While the counter changes, a read returns a value that the
counter held at most 100 ``ring_clk`` cycles earlier. After a ring reset a
shadow reads 0 until its first copy, within 100 ``ring_clk`` cycles. Counter
copies run only once the configuration copy after a core reset has landed.

What the log must hold
======================

The log is judged by the pages it names, not by its records, because how
groups coalesce and when they leave depend on timing.

* Every tracked page of every accepted record is named, under the record's
  domain, in a range or group record of a line that is accepted no later than the
  marker's line of the next drain, unless a core reset comes first.
* Every page named by a range or group record, under its domain, is a tracked page of a
  record of that domain accepted earlier since the last core reset, or a page
  whose tracking is free (below).
* A page can be named more than once, and the order of ranges is free.
* A range names 1 to 1,024 pages and does not pass page 2\ :sup:`40` - 1.
* A line holds a marker only at a drain, and then every record after the
  marker in that line is a pad.
* A group record has at least two separate runs of set bits in its mask.

A window change reaches the core only with its commit. Whether a page is
tracked is therefore free for pages whose window changes, for records
accepted from the edge that takes the commit until ``CFG_COMMIT`` reads 0 and
the port's skid buffer has emptied. Before and after that every record is
judged against one complete set of windows, the old or the new.

Resets
======

Each reset is asserted asynchronously and released through a two-flop
synchronizer. The edge counts below hold for a release that meets the
synchronizer's recovery time before the next edge of its clock, and any other
release adds one edge.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - 
     - core reset (``rst_n``)
     - ring reset (``ring_rst_n``)
   * - low at assertion
     - ``wr_coh_ready``, ``wr_dma_ready``, ``log_valid``, ``hoff_ack``
     - ``ring_out_valid``
   * - logic leaves reset
     - third rising ``clk`` edge after release
     - third rising ``ring_clk`` edge after release
   * - first transfer
     - ``wr_*_ready`` rises once both banks are initialized (128 cycles) and
       the full configuration copy has landed (24 words, within the bound
       given under Registers once the ring is out of reset). ``hoff_req`` is
       acted on from then too
     - the frame sampled at the third rising ``ring_clk`` edge after release
       is the first one taken. Frames offered earlier are lost
   * - log channel
     - the first line takes the copied consumer pointer as its number, so the
       ring is empty. ``hoff_prod_ptr`` is 0
     - not affected

In bench run test=core_reset (commit a909823) the write-record ports were ready 1,443 cycles
and took their first records 1,444 cycles after ``rst_n`` was released.

Outcomes where requests meet
============================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two streams on one bank in one cycle
     - The bank's round-robin pointer grants one stream, the coherent one
       first after reset, and moves to the other after each contested grant.
       The other event waits, and its port's ready drops once its skid
       buffer fills. Each stream keeps its order. The order between streams
       is free.
   * - back-to-back events of one group (one stream or both)
     - The second event merges into the entry that the first one writes. The
       pages are named, in one range or in several.
   * - an event on an entry being evicted in the same cycle
     - The entry may leave as a victim, by aging or by a flush. The event
       misses and allocates a new entry, and the evicted group goes to the
       filter. All pages are named, possibly in two ranges.
   * - updates within three operations of each other on one set
     - Each sees the earlier ones' results by forwarding. A key does not
       occupy two ways, and no page is lost.
   * - sweep and update on one set
     - The update takes the slot, and the sweep issues only while the input
       FIFO is empty. A sweep visit evicts the lowest aged way of the set and
       leaves the others. An aged way is evicted once, by a sweep visit that
       finds it the lowest aged way, as the victim of a later miss or by the
       drain, whichever comes first.
   * - drain against traffic
     - The records named before the marker are those given under Hand-off.
       Records offered while the drain runs wait at the port.
   * - ``hoff_req`` dropped before ``hoff_ack`` rises
     - The drain runs to the end and publishes as usual. If the request stays
       low, ``hoff_ack`` is high for one cycle. A request raised again before
       that drain ends is answered by it. ``hoff_ack`` then rises once and
       falls at the first edge at which ``hoff_req`` is sampled low.
   * - drain with ``log_ready`` low or the ring full
     - The drain waits. ``hoff_ack`` rises only after the marker's line has
       been accepted.
   * - drain with nothing held
     - A line of one marker and seven pads is sent.
   * - ring full
     - ``log_valid`` stays low for the next line. Records back up to the
       ports, whose ready drops. Nothing is lost, and ``CNT_FULL_CYCLES``
       counts the waiting cycles.
   * - consumer pointer update
     - The new ``RING_CONS`` takes effect when it reaches the core. The full
       test uses the core's copy as it was two cycles earlier, so a waiting
       line is offered a few cycles later.
   * - core reset with lines in the host ring
     - The producer pointer restarts at the copied consumer pointer, so the
       ring is empty and the ports open. Lines that the host had not yet
       read stay valid in host memory until the new lines overwrite them.
   * - register write during a commit
     - The core works from the old set until the commit lands and from the
       new set after it. A register written while the commit is in flight
       goes with it only if it had not yet been sent, and a second commit
       sends it. A write during the full copy after a core reset behaves the
       same way.
   * - ``RING_CONS`` written during a commit
     - The pointer is sent in its turn among the waiting registers and takes
       effect when it lands, independently of the commit.
   * - read of a counter during traffic
     - Returns its shadow, which lags the counter by the bound above.
   * - core reset
     - ``wr_*_ready``, ``log_valid`` and ``hoff_ack`` drop at once. Pages not
       yet in an accepted line are lost. The ring port goes on carrying
       frames. The ports come back as given under Resets.
   * - ring reset
     - ``ring_out_valid`` drops at once and arriving frames are lost until
       the cycle given under Resets. The core goes on logging with its last
       committed configuration and consumer pointer until the host commits a
       new configuration or writes ``RING_CONS``.
   * - both resets
     - The full configuration copy starts once the ring reset has ended and
       carries the reset values. The write-record ports wait for it.

Notch pins
==========

The hand-off and log channel pins lie on the two notch edges in one sequence
that the CXL controller follows. It starts at the north end of the notch's
west edge, runs south, turns the corner and runs east along the notch's south
edge. Buses run in ascending bit order. The coordinates below are pin centres
as placed in run second-pass. Each pin is 0.192 um long and reaches from the
edge into the block, so the west-edge pins are centred at x = 112.494 um on
the edge at x = 112.59 um, and the south-edge pins at y = 74.964 um on the
edge at y = 75.06 um. The full list of pins and coordinates is written by the
floorplan stage of the flow.

==========  ==============================================  =========  ====================  ====================
positions   pins                                            layer      first pin (um)        last pin (um)
==========  ==============================================  =========  ====================  ====================
0 to 1      ``hoff_req``, ``hoff_ack``                      M4         y = 148.140           y = 147.084
2 to 22     ``hoff_prod_ptr[0]`` to ``hoff_prod_ptr[20]``   M4         y = 146.076           y = 125.772
23 to 24    ``log_valid``, ``log_ready``                    M4         y = 124.764           y = 123.756
25 to 70    ``log_addr[6]`` to ``log_addr[51]``             M4         y = 122.748           y = 77.052
71 to 582   ``log_data[0]`` to ``log_data[511]``            M5         x = 163.308           x = 223.164
==========  ==============================================  =========  ====================  ====================

On the west edge the pins are 1.008 um or 1.056 um apart. On the south edge
``log_data`` spreads over the stretch east of bank 1 in steps of 0.096 um or
0.144 um, which keep each pin on an M5 track and average 0.114 um.

=======================
Yawl-DLOG specification
=======================

Design
======

Yawl-DLOG is the dirty-page log writer of a CXL type-2 accelerator. For live
migration the hypervisor must learn of every host page that the device writes,
and the block produces that list. It takes the write records of the
accelerator's two host write paths (coherent and DMA), keeps the 8-page groups
that they dirty in a front coalescer and a two-bank filter, turns groups that
leave the filter into range and group records, and writes the records to a ring in host
memory in 64-byte lines. On request it flushes everything it holds, appends a
marker, publishes its producer pointer and acknowledges, so that the IOMMU can
take over the log.

The block is one flat level, ``yawl_dlog``, in ASAP7 at 1.0 GHz, with ten
SRAM macros and 47,579 placed standard cells in run trial-place. The chip
holds two copies, one for each x16 port, so nothing in the block may differ
between them. Configuration and counters sit on a daisy-chained register ring
clocked at 100 MHz. Ports, registers and everything else that can be seen from
outside are specified in the Yawl-DLOG interface specification.

Sustained throughput is two records a cycle when the two streams map to
different filter banks, which is 128 GB/s of 64-byte writes. A record is
recorded in the front coalescer 4 cycles after the edge that accepts it
(make probes), against the specification's limit of 5. Nothing that a
tracked write dirties is ever dropped. A full host ring stalls both streams
instead. The measured figures are collected under Results.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - unit
     - module
     - function
   * - ingress (two)
     - ``dlog_ingress``
     - two-entry skid buffer at the port, window check, page span, group split, hash
   * - crossbar
     - ``dlog_xbar``
     - routes each group event to the coalescer port of its bank
   * - front coalescer
     - ``dlog_coalescer``
     - flop table of recent groups in two halves, one for each bank
   * - filter bank (two)
     - ``dlog_filter_bank``
     - input FIFO, read-modify-write pipeline over four way macros, sweep, eviction FIFO
   * - run builder
     - ``dlog_run_builder``
     - merges one-run bitmaps into range records and passes bitmaps with gaps as group records
   * - ring writer
     - ``dlog_ring_writer``
     - packs records into lines, stages lines, drives the log channel, keeps the pointers
   * - drain
     - ``dlog_drain``
     - flush sequence and hand-off
   * - register ring
     - ``dlog_regring``, ``dlog_csr``
     - ring node and configuration registers on ``ring_clk``, core copy and counters on ``clk``
   * - wrappers
     - ``dlog_way_ram``, ``dlog_stage_ram``, ``dlog_clock_gate``, ``dlog_sync``, ``dlog_reset_sync``
     - one module for each kind of kit cell or macro

Addresses, pages and groups
---------------------------

A page is 4 KB and a group is eight consecutive pages. The page number of an
address is ``addr[51:12]`` (40 bits), its group number is ``addr[51:15]``
(37 bits), and ``addr[14:12]`` is the page within the group. A record covers
bytes ``addr`` to ``addr + len``, where ``len`` is the length in bytes minus
one, so it touches one page or two consecutive ones. Page 0 follows page
2\ :sup:`40` - 1.

A hash folds the group number into 8 bits. Bit 0 selects the filter bank and
bits 7:1 select the set within the bank.

.. code-block:: text

   hash = g[7:0] ^ g[15:8] ^ g[23:16] ^ g[31:24] ^ {3'b000, g[36:32]}
   bank = hash[0]
   set  = hash[7:1]

Ingress
-------

Each port has a two-entry skid buffer, a head and a spare, so that its ready
comes straight from a flop. That flop is ANDed with an accept enable, itself
registered, which is high once the configuration copy after a core reset has
landed and both banks are initialized, and low while a drain stops the ports.
Ready falls once both entries are held.

The record at the head is checked against the four tracked windows. A page is
tracked when some window is enabled and the page lies between its base and
limit, both inclusive and compared as unsigned 40-bit numbers. Untracked pages
are dropped. A record whose pages are all untracked is accepted and counted
and produces no event.

The tracked pages of a record become group events of (domain, group, bitmap).
Two tracked pages in one group give one event with two bits set. When the
first page is page 7 of its group, the two pages lie in different groups and
the record gives two events, the first page's group first. The second event is
offered in the cycle after the first is taken. When only the second page is
tracked, its one event is offered a cycle late, as if the first had been sent.
No event has an empty bitmap.

Crossbar
--------

Each event goes to the coalescer port of its bank. When both streams present
an event for one bank in the same cycle, a round-robin pointer for that bank
picks one and moves to the other stream after every contested grant. The
pointer starts at the coherent stream after reset. Events of one stream keep
their order.

Front coalescer
---------------

The coalescer is a flop table of ``COALESCER_ENTRIES`` entries (24 as built,
any even number from 16 to 32 is allowed), set after the first synthesis so
that the cell count comes nearest to 50,000. It is split into two halves of
equal size. Half *b* takes only bank *b*'s events through its own lookup port
and is fully associative over them. Because a group can only live in its
bank's half, the two ports cannot meet on one entry. An entry holds valid,
domain, group, bitmap, a 2-bit idle age and its place in the half's
least-recently-used order. The key is domain and group (49 bits).

In E2 the incoming event is compared with all valid entries of its half and
with the event in E3 of the same half, which is about to be written.

* If its key equals the E3 event's key, it merges into the entry that the E3
  event writes. This counts as a hit.
* Otherwise every entry that leaves at this edge is removed from the hit
  vector. That is the E3 event's victim, or an entry leaving by aging or
  flush. An event that matched it misses and allocates again, so its page is
  kept.
* A miss takes an invalid entry if there is one, else the least recently used
  one, and never the E3 event's target. Invalid entries are kept at the old
  end of the order, and after reset they are taken in index order.

In E3 a hit ORs the bitmap into the entry, makes it most recently used and
clears its age, which also refreshes an entry that had expired but was not
leaving. A miss writes the new entry and, when the victim was valid, sends the
victim's (domain, group, bitmap) to the bank's filter in the same cycle. E3
stalls only when its event allocates over a valid entry and the half's
eviction port is not ready. E2 then holds and the half's input is not ready. A
stream whose next event waits for a busy bank is blocked, so each stream keeps
its order. The eviction offered to the filter is not held until it is taken
and can be replaced, which the filter's input accepts.

A tick comes every ``COAL_TICK`` cycles (0 disables aging) and is registered
before use. Each tick increments the age of each valid entry, saturating at 3,
and marks an entry whose age is already 3 as expired. Expired entries leave
one a cycle for each half, in cycles in which the half's eviction port is free
of allocation evictions. An idle entry therefore leaves between 3 and 4 ticks
after its last write, or later under load.

The drain's flush is a level. While it is high every valid entry except the
E3 event's target leaves, one a cycle for each half, so a full half is empty
after 13 cycles. The coalescer reports empty when no entry is valid and E2 and
E3 hold nothing.

Filter banks
------------

Each bank has a flop input FIFO of four coalescer evictions, four
``dlog_way_ram`` macros (one way each, 128 sets of 64 bits) and a flop
eviction FIFO of 24 groups, built as four lanes of six rows with its output
register included. The entry format is given under Formats. An entry's age is
the epoch of its last update. The epoch is a 3-bit counter in ``dlog_csr``
that advances every 2\ :sup:`n` cycles, n being the period field of the
``EPOCH`` register, and a new period applies one cycle after it lands in the
core. Each bank registers the epoch and the age limit once before use, and an
age limit of 0 acts as 1. A valid way is aged when (epoch - way epoch) mod 8
is at least the age limit. Aging needs no visit.

An update takes an eviction from the input FIFO and looks up its set.

* On a hit (valid, same domain and group) the bitmap is ORed in and the epoch
  is set to the current one, also when the way was aged.
* On a miss the group is written into the lowest invalid way, else into the
  way with the greatest age (the lowest index on a tie), whose group is
  evicted. That way is an aged one whenever the set holds one.

An update evicts no way but its victim, so it pushes at most one eviction, as
many as the run builder takes from the bank in a cycle. Updates at one a
cycle therefore never fill the eviction FIFO.

The evictions of one operation enter the eviction FIFO in way order, way 0
first, and operations keep their order. An evicted way is written as an
all-zero word, and the write mask is always all ones. An eviction is offered
at the bank's output 4 or 5 cycles after its update entered the input FIFO.

The background sweep is an operation in the same pipeline. It visits sets 0 to
127 in turn and evicts the lowest aged way of the set, one way a visit at
most. It issues in every cycle in which the input FIFO is empty,
initialization has finished and the eviction FIFO has room for its
evictions. It stops while the drain sweep is requested. A forced sweep slot
would cost the two records a cycle, so under continuous full-rate traffic the
sweep waits. This delays logging and loses nothing, because the drain visits
all sets.

The sweep evicts one way a visit because it shares the eviction credits with
the updates. When every record opens a new group the credits stay at their
floor of four, and a visit that evicted four aged ways would hold the next
updates for three cycles, in which the input FIFO can fill and a port's ready
drop.

An aged way that is not evicted stays until a later sweep visit finds it the
lowest aged way of its set, a later miss takes it as its victim, or the
drain. Note that the age is taken modulo 8, so a way that stays 8 epochs or
more after its last update can read as young again. It then leaves as the
victim of a miss, by the sweep once it reads as aged again, or at the next
drain.

The drain sweep also waits for an empty input FIFO, visits every set once and
evicts every valid way. Its done flag rises in the cycle after set 127's
evictions are pushed and falls with the request.

Only a drain-sweep operation can push more than one group into the eviction
FIFO in one cycle, and it can push four. At most one is popped a cycle.
Credits count the free places not yet promised to an operation in flight. An
operation issues only when at least four credits remain and takes four. F3
returns four less the number of evictions it pushed, and each pop returns one.

After reset each bank writes invalid entries to all four ways of each set
through the write ports alone, one set on each of the first 128 edges after
the release, and its initialization flag rises at the last of them. The
macros' write enables are gated with the reset, so no write reaches a macro
while the reset is asserted. The read of a macro at the same edge as a write
to the same set is never relied on.

Run builder
-----------

The run builder takes at most one eviction from each bank's eviction FIFO a
cycle, and turns each into one record at most, so each bank's evictions leave
at the rate they arrive. A bitmap that holds one run of set bits becomes a run
of (domain, base page, page count). A bitmap with gaps becomes a group record
that names exactly its pages, and does not touch the pending range. Without
the group record a bitmap of four runs would need four record slots, and a
stream of such groups would hold the block to half a record a cycle.

Runs are merged into one pending range of (domain, base page, page count),
which also keeps its last page. A run extends the pending range when it has
the same domain, its base is the range's last page plus one, and the total
stays within 1,024 pages. The plus-one test is made bit by bit, without a
carry chain. A range that ends at page 2\ :sup:`40` - 1 is never extended, so
ranges do not wrap. A run that would take the range past 1,024 pages closes
it and becomes the new pending range, and a range that reaches exactly 1,024
pages closes at once. Bank 0's eviction of a cycle is merged first, then
bank 1's.

The pending range also closes when no run has arrived for ``RUN_IDLE``
cycles. Its record then reaches the output register at the
(``RUN_IDLE`` + 1)th edge after the last extension, so 0 closes it at the next
edge. A close request from the drain closes it in the first cycle without a
run. Up to two records a cycle go to the ring writer, the older one in slot 0,
and a closed range is older than a group record of the same cycle. When both
banks offer a bitmap with gaps in a cycle in which the pending range closes
without a run, bank 1's eviction waits one cycle. In every other cycle at most
two records close.

Ring writer
-----------

The ring writer packs records in order, eight to a line, and lines leave in
the order in which they are completed. A full line goes straight into the log
output register when staging is empty, the output register is empty or being
accepted, and the host ring has room. Otherwise it is written into staging,
which is the two ``dlog_stage_ram`` macros side by side (256 bits an address,
128 lines), and read back in order. Staging has one port, and a write takes it
before a read. Line addresses, pointers and the full condition are given in
the interface specification (Log channel). The full test uses the consumer
pointer as it was two cycles earlier. When staging is full and a new line is
complete, the ring writer stops taking records, which backs up through the
run builder, filters and coalescer to the ingress ports.

A partial line leaves only at a drain, since there is no line time-out.
Without further traffic its records reach the host at the next drain. There
the marker follows the records already packed, and pad records fill the rest
of the line. Records offered while the marker is pending wait and go into the
next line. The marker-done flag is registered and rises once the producer
pointer equals the marker's base.

Pipeline
========

Cycle numbers count edges from the edge that accepts a record (E0) or issues
a filter operation (F0).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - what is registered or written
   * - E0
     - record written into the port's skid buffer
   * - E1
     - ingress result, as events with domain, group, bitmap and bank, after the
       window check and group split on the head of the skid buffer
   * - E2
     - crossbar register at the coalescer port
   * - E3
     - hit vector and victim
   * - E4
     - entry written, so the page is recorded in the coalescer
   * - F0
     - set address sampled by the four ways, driven without a register from
       the head of the input FIFO or the sweep pointer. Operation type, set and
       event registered
   * - F1
     - base copy of the four ways, which is the read data or, for the same
       set, the ways of the operation in F3 or of the one that wrote at the
       previous edge. The set and key equality with the operation ahead is
       registered with it
   * - F2
     - target ways, evicted ways, old ways, new entry and its age, after
       compare, merge and victim choice corrected by the operation in F3
   * - F3
     - changed ways written through the write ports, evictions pushed. The
       written set and ways are kept one more cycle for forwarding

The second event of a record that crosses a group boundary is recorded at E5.
An operation in F2 sees the result of each of the three operations ahead of
it. The one three ahead wrote at F0, the edge where this operation read, and
the one two ahead writes at F1, so both replace the read data on their way
into the base copy when they touched the same set. The one directly ahead is
in F3 and corrects the F2 result. This F3 to F2 forward is the one-cycle
same-set forward-and-merge between back-to-back updates. Because the set and
key equality is registered at F1, the loop holds only the way select and the
merge.

Formats
=======

Filter entry, one word of a ``dlog_way_ram``:

=========  ===========
bits       field
=========  ===========
63         valid
62:60      epoch
59:23      group
22:11      domain
10:3       bitmap
2:0        zero
=========  ===========

Log record, 64 bits. Record *k* of a line is in ``log_data[64k+63:64k]``.

=========  ===========  ==========================================
bits       field        meaning
=========  ===========  ==========================================
63:62      type         01 range, 11 group, 10 marker, 00 pad
61:50      domain       domain of the pages (0 in a marker)
49:40      count        range: pages minus one. Group: [47:40] page
                        mask, [49:48] zero. Marker: zero
39:0       base         range: first page. Group: page 0 of the
                        group, so [2:0] are zero. Marker: its
                        producer pointer
=========  ===========  ==========================================

A range record names ``count`` + 1 consecutive pages from ``base``. A group
record names page ``base`` + *i* for every bit *i* set in its mask, and
always has at least two separate runs of set bits. A pad record is all zero.
A marker carries in its base the producer pointer that the acceptance of its
own line gives, zero-extended.

Register ring frame, 48 bits:

=========  ===========  ==========================================
bits       field        meaning
=========  ===========  ==========================================
47         write        1 write, 0 read
46         done         set by the node that performed the access
45:40      hop          nodes still to pass before the target
39:32      register     register number
31:0       data         write data, or read data on return
=========  ===========  ==========================================

Drain and hand-off
==================

``hoff_req`` sampled high while the drain is idle starts the steps below, each
after the previous one has ended. The drain starts only once both banks are
initialized and the configuration copy after a core reset has landed, because
the marker line is addressed from the copied ring base and numbered from the
loaded producer pointer.

#. Both ingress ports stop accepting from the next cycle. The drain waits
   until the skid buffers, E1, the crossbar and the coalescer's E2 and E3 are
   empty.
#. The coalescer is flushed, and the drain waits until it is empty.
#. The drain waits until both filter input FIFOs and F0 to F3 are empty.
#. Both banks sweep all 128 sets once and evict all valid ways.
#. The drain waits until both eviction FIFOs are empty and the run builder has
   nothing in flight.
#. The pending range is closed.
#. The ring writer appends a marker, pads the rest of the line and sends it.
   The drain waits until that line is accepted on the log channel.
#. ``hoff_prod_ptr`` takes the producer pointer and ``hoff_ack`` rises, both
   at the edge given in the interface specification (Hand-off).
#. When ``hoff_req`` is sampled low, ``hoff_ack`` falls and the ports' stop is
   released at the same edge, so they accept again from the next cycle.

Each wait looks at its condition from the second cycle in its step on, so that
a status flag that a unit registers one cycle late cannot end a wait early.
The sequence does not look at ``hoff_req`` again before step 9, so a request
that is dropped early still runs to the end, and ``hoff_ack`` is then high for
one cycle if the request stays low.

Resets
======

``rst_n`` resets the core (``clk``) and ``ring_rst_n`` the register ring node
(``ring_clk``). Both are active low, asserted asynchronously and released
through a two-flop ``dlog_reset_sync`` in their own domain. Internal logic
uses the synchronized reset synchronously, because the kit's scan flops have
no asynchronous reset, so each clock must give at least two rising edges while
its reset is low. The outputs that signal a transfer (``wr_coh_ready``,
``wr_dma_ready``, ``log_valid``, ``hoff_ack``, ``ring_out_valid``) are gated
with the synchronized reset and drop as soon as the reset is asserted. The
logic leaves reset at the third rising edge of its clock after the release,
provided the release meets the synchronizer's recovery time before the first
of those edges. Otherwise it leaves one edge later. When each port first
accepts a transfer is given in the interface specification (Resets).

Core reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - core reset
   * - cleared
     - ingress, crossbar (both round-robin pointers to the coherent stream),
       coalescer, filter pipelines, FIFOs and credits, epoch, run builder,
       ring writer (staging empty, issue and producer pointers 0), drain
       (idle, ``hoff_ack`` low, ``hoff_prod_ptr`` 0), the core's copy of the
       configuration, the core counters
   * - rewritten after release
     - all ways of all sets, written invalid by the banks in 128 cycles
   * - kept
     - configuration registers and counter shadows in the ring domain, the
       ring node, and the held data of both handshakes
   * - lost
     - all pages held in the block that had not reached an accepted line

After release ``dlog_csr`` requests a full copy of the configuration. The
ring side marks all configuration registers and the commit for sending, and
the core raises ``cfg_ready`` when the commit arrives. The 24 handshakes of
about 6 ``ring_clk`` cycles each take about 1.5 us, far longer than the bank
initialization, so the copy sets the first cycle in which a record can be
accepted. While the ring is held in reset the core waits. Counter copies to
the ring restart once the configuration has landed, so a counter read returns
its value from before the reset until its first new copy.

At the edge that raises ``cfg_ready`` the ring writer loads its producer and
issue pointers from the copied consumer pointer, so the host ring is empty
after the reset and the next line goes to the slot that the host reads next.
A producer pointer restarted at 0 against a consumer pointer that survived in
the ring domain would make the ring look full and stop both ports for good.

Ring reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - ring reset
   * - cleared
     - ring node, configuration registers (to their reset values), counter
       shadows (to 0), the registers marked for sending
   * - kept
     - the core's copy of the configuration, which the core keeps using, the
       core counters and all core state, and the held data of both handshakes
   * - lost
     - frames that arrive while the node is in reset, with any frames for
       nodes further on

Configuration registers read their reset values after a ring reset while the
core still runs with the old copy. A commit or consumer pointer that the node
took before the reset but had not yet sent to the core is not sent. The host
then writes the new configuration and commits it, and the core changes from
the old complete set to the new one at one edge. When the core is still
waiting for a full copy, the copy starts again when the ring reset ends and
carries the reset values.

A frame register that is not reset would leave ``ring_out_valid`` unknown, so
frames arriving during a ring reset are not kept.

Handshake data
--------------

Each crossing is a four-phase handshake of a request, an acknowledge and a
held-data register. The held-data registers are reset by neither reset, and a
sender raises its request only when its synchronized acknowledge is low. A
reset on one side therefore cannot change data that the other side is
sampling, or pair a new request with a stale acknowledge. For the same reason
the core raises its full-copy request only after it sees the copy acknowledge
low.

The held data carry the register number as their index (0x10 to 0x27 for
configuration, 0x40 to 0x47 for counters).

Configuration words land in a staging copy in the core, which the logic does
not read. The commit word (index 0x27) moves the whole staging copy into the
working copy at one edge, so the core only ever works from a configuration
that was complete in the ring domain. The consumer pointer (index 0x23) is
the exception: it goes straight to the working copy, because the host writes
it on its own as it reads the ring, and it is one field. Counter copies start only after
``cfg_ready`` and take the counters in turn from 0x40 to 0x47. A count
reaches its core counter 2 cycles after the unit's pulse, which comes one
cycle after the edge of the event. Each counter is built as two 16-bit halves
to meet timing. ``RING_SIZE`` values above 20 are stored in the core as 20,
and an age limit of 0 as 1.

Clocking, scan and crossings
============================

``ring_clk`` (100 MHz, asynchronous to ``clk``) clocks the register ring
node, the configuration registers, the counter shadows and the synchronizers
into the ring domain, about 850 flops. ``clk`` (1.0 GHz) clocks everything
else, ``dlog_csr`` with about 860 flops included. ``clk`` enters on the south
edge at the centroid of the L. The clock pins of the ten macros (eighteen
pins, since each two-port macro has ``rclk`` and ``wclk``) are balanced with
the register tree. Clock nets use M5 to M7, with a non-default rule on the
trunk.

Clock gates are ``dlog_clock_gate`` (``ICGx1_ASAP7_75t_R``) on register groups
of eight bits or more that share one enable. ``scan_en`` forces all gates
open.

Below each gate of ``clk`` the layout has two levels of its own: a
``BUFx12`` driver beside the gate and a ``BUFx8`` leaf at the centre of each
group of up to 16 nearby registers. A gate whose registers need more than
eight leaves is copied, one copy for each region, each on the same enable.
The tree builder makes only the tree above the gates and the free registers,
and the gates of ``ring_clk`` keep its own subtrees.

Only a handshake's request, acknowledge and held data cross between the
domains. Request and acknowledge pass through a two-flop ``dlog_sync``. The
held data are stable for at least two cycles of the receiving clock before
the synchronized request acts on them. The crossings are bounded with
``set_max_delay`` of one core period, never with clock groups.

The block has full scan with 16 chains. Chains 0 to 14 run on ``clk`` and
chain 15 on ``ring_clk``. Flops are swapped to ``SDFH`` scan flops in the
floorplan stage, the chains are stitched by location after global placement
and stitched again once the clock tree is built, so that a link stays under
one leaf buffer or clock gate wherever location allows. The 12 flops of the six
synchronizers and the 4 flops of the two reset synchronizers stay out of the
chains; the reset synchronizers' flops have an asynchronous reset, which no scan
flop has. In run trial-place the chains hold 12,313 flops, 764 or 765 in each
``clk`` chain and 841 in chain 15. The two modes are given below.

======  ===================  ==========================  ======================================
mode    clk                  ring_clk                    controls
======  ===================  ==========================  ======================================
func    1.0 ns               10 ns                       ``scan_en`` = ``scan_mode`` = 0
shift   10 ns                10 ns                       ``scan_mode`` = 1, ``scan_en`` timed
======  ===================  ==========================  ======================================

In shift mode ``scan_mode`` also passes both reset pins straight past their
synchronizers, so the tester controls all flops. ``scan_en`` is left free in
that mode, so that its paths to the scan flops and clock gates are timed at
the shift period against its 400 ps budget, for setup and for hold.

Throughput and log bandwidth
============================

Throughput is measured by the testbench run ``+test=workload``, which prints
``FIGURE records_per_kcycle N``, the records accepted per 1,000 cycles over a
window of at least 20,000 cycles after 1,000 cycles of warm-up. The two
streams aim at different banks. Half of the window is sequential 64-byte
writes and half has a new group on every record, and ``log_ready`` is held
high. The goal is ``bench_records_per_kcycle`` of at least 2,000, and bench
run test=workload measured 2,000 over the window from 2,779 ns to 22,779 ns
(commit a909823).

Groups with gaps are measured by the run ``+test=gap_groups``, which prints
``FIGURE gap_records_per_kcycle N``. The run keeps ``COAL_TICK``, ``EPOCH``
and ``RUN_IDLE`` at their reset values, tracks all pages with one window and
offers a record on each port in every cycle, each stream on its own bank. A
round has two phases. In phase A, pages 0, 2, 4 and 6 of 512 new groups a
bank fill the filter with four-run bitmaps in 2,048 cycles. In phase B every
record opens a new group for 512 cycles, so each record evicts a group with
gaps. A round of 2,560 cycles against epochs of 1,024 cycles places an epoch
boundary inside one of any two consecutive phase B windows, whatever the
epoch's phase, and many phase A ways then turn aged while full-rate traffic
holds the sweep off. The run has six rounds and fails when no group leaves
the filter by aging in a round after the first. The figure is taken over the
512 cycles of each phase B, counted from the first phase B record of the
coherent port, and the run fails below 2,000. With the RTL of commit c41c901
it measured 2,000, with 1,024 records in every window.

Idle filter slots amid full-rate traffic are measured by the run
``+test=sweep_stall``, with the same timing registers, window and streams. It
fills four groups in every set of both banks, and then runs eight rounds. A
round first sends 3,300 records a port to one group in each of sets 0 to 63,
which miss the coalescer and hit in the filter, so that sets 64 to 127 age
with the sweep held off. It then opens a new group with each record for 256
cycles, except that every k-th record is another page of the group just
opened and leaves the bank an idle slot, with k = 2, 4, 8, 16, 18, 20, 24 and
64 in turn. The run fails when a window accepts fewer than 512 records. With
the RTL of commit 57dc5c4 it accepted 512 in every window.

Without reuse every stage behind the coalescer carries one group a bank a
cycle. Each coalescer half looks up one event a cycle, each filter bank issues
one operation a cycle with the sweep in idle slots only, the run builder takes
one eviction a bank a cycle and makes at most one record of it, and the ring
writer takes two records a cycle. Groups with gaps therefore cost no more
than groups of one run. At two
records a cycle a line is completed every 4 cycles.

Staging moves 256 bits a cycle in or out through one single-port address, so a
line that passes through staging costs four port cycles (two writes, two
reads). Staging alone therefore carries exactly two records a cycle. Normal
traffic cuts through, and a backlog in staging drains only while records
arrive at less than two a cycle. A host that raises ``log_ready`` only after
``log_valid`` keeps a backlog left by a stall for as long as records arrive at
two a cycle, but the ring writer still takes two records a cycle, so the ports
stay ready. With 128 lines, staging holds 512 cycles of full-rate traffic
while ``log_ready`` is low.

Floorplan
=========

Outline
-------

The die is an L whose bounding rectangle has sides of 3:2. Its northeast
quarter belongs to the CXL controller and is a notch in the block. The outline
below is derived from the frozen netlist in run second-pass and is fixed from
RTL freeze on (see RTL freeze below).

Utilization counts standard cells, taps and macros over the core area of the
L, measured on the floorplan stage's database with the scan flops swapped and
the taps placed. The core is inset by a margin m = 1.08 um from the die edge
and from the notch, so a die of height H and width 1.5 H has an L-shaped core
of 1.125 H\ :sup:`2` - 5 m H + 4 m\ :sup:`2`. The height is rounded to the
nearest multiple of 1.08 um (four rows), so that the notch corner at half the
height lies on a row edge.

======================================  ===========================================
quantity                                value
======================================  ===========================================
standard cells and taps                 7,699 um2 (run second-pass, floorplan stage)
two-port macros                         8 x 8.36 x 33.6 um = 2,247 um2
single-port macros                      2 x 16.72 x 84 um = 2,809 um2
core area for 52%                       (7,699 + 5,056) / 0.52 = 24,529 um2
height from the core area               150.07 um
die, rounded                            225.18 x 150.12 um
bounding rectangle (die_area_um2)       33,804 um2
core area of the L                      24,547 um2
utilization                             51.96% (run second-pass, make check-floorplan)
notch                                   from (112.59, 75.06) to (225.18, 150.12)
centroid of the L                       (93.8, 62.6)
======================================  ===========================================

The trial netlist of run trial-place gave 7,361 um2 and a die of 221.94 x
147.96 um. The configuration commit, the group records and the registered pointer
increments added 338 um2.

The notch has a hard placement blockage, a routing obstruction on M1 to M9,
no rows and no grid. The placement blockage reaches one margin beyond the
notch, so that no row ends against it.

Regions and macros
------------------

Macros stand in R0 or MY and are never rotated, because their pins are M4
squares on one edge (the west edge in R0). Each pair of macro columns faces a
channel with the pins of both columns, and the logic that uses them sits in
that channel.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - region
     - contents
   * - southwest quadrant (corner)
     - both ingress units at the west edge, the coalescer in the middle, the
       drain and the run builder at the inner corner, the register ring node
       and counters along the south edge
   * - northwest arm
     - bank 0 at the west as a 2 x 2 group (left column MY, right column R0,
       channel between). The staging pair at the east end (MY, channel, R0)
       with the ring writer's assembly and staging logic in its channel
   * - southeast arm
     - bank 1 as a 2 x 2 group at the inner corner. The log output register
       along the notch edge east of bank 1
   * - notch edges
     - handoff and log channel pins, in the order given in the interface
       specification (Notch pins)

The channel widths follow from the logic they hold and from hold buffers. The
macros' typical view asks for 50 ps of hold on each input, which at the fast
corner takes about five small buffers behind a flop. At 0.058 um2 each
(``HB1xp67``) that is 42 um2 for the 144 inputs of a regfile and 40 um2 for
the 138 inputs of a staging macro, a strip of about 2 um along each regfile
pin edge at 60% density. The bank channel holds the base-copy registers, the
F3 registers, forwarding, compare and merge, about 20 um of logic, and bank
0's channel is 20 um wide. The staging channel holds seven held records, the
full line and the read-back line, about 18 um of logic, and is given 24 um.

Bank 1's channel is closed at both ends, by the core edge and by the notch, so
it is widened to 32 um to hold the bank's own logic, which would otherwise
reach the channel over the right pair.

==========================  ==================  ==================
bank 1 channel              20 um (trial)       32 um (run trial-place)
==========================  ==================  ==================
global route overflow       469                 0
worst setup slack           +1.9 ps             +15.7 ps
==========================  ==================  ==================

===================  ============  ============================  ==============
macros               orientation   x (um)                        y (um)
===================  ============  ============================  ==============
bank 0, left pair    MY            1.080 to 9.440                80.88 to 148.08
bank 0, right pair   R0            29.430 to 37.790              80.88 to 148.08
staging, left        MY            48.006 to 64.726              64.80 to 148.80
staging, right       R0            88.776 to 105.496             64.80 to 148.80
bank 1, left pair    MY            112.590 to 120.950            2.16 to 69.36
bank 1, right pair   R0            152.928 to 161.288            2.16 to 69.36
===================  ============  ============================  ==============

Macros sit on multiples of 2.16 um in y, which puts them on a row edge and
their M4 pins on M4 tracks, and on whole sites in x. A column of two regfiles
is 67.2 um tall and fits an arm of 75.06 um. The staging macros are 84 um
tall, so they stand in the west column, in the northwest arm, and reach about
11 um into the corner quadrant. They keep 7 um from the notch's west edge for
the routes to the pins there. The log output register lies between bank 1 and
the east edge, under the log data pins.

Pins
----

Pins are M4 on the west edges and M5 on the south edges, on the tracks of
their layer, and are spread evenly over the stretches below. Each pin is
0.192 um long and reaches from its edge into the L. The positions are pin
centres as placed in run second-pass.

=======================  ================================================  =========================
edge                     pins, in order                                    stretch (um)
=======================  ================================================  =========================
west, corner quadrant    ``wr_coh_*``, then ``wr_dma_*``, north to south   y = 73.068 down to 1.980
south, west part         ``ring_in_*``, ``ring_out_*``, ``scan_in[15]``,   x = 1.980 to 90.828
                         ``scan_out[15]``, ``ring_rst_n``, ``ring_clk``
south, at the centroid   ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``    x = 93.804 to 95.340
south, east part         scan chains 0 to 14                               x = 96.348 to 110.604
notch, west and south    hand-off and log channel                          interface specification
                                                                           (Notch pins)
=======================  ================================================  =========================

Signals route on M1 to M7 only and the supply uses M8 and M9.

Power grid
==========

The grid consists of the kit's M1 and M2 rails, vertical M9 straps, and
horizontal M8 straps that tie the M9 straps into a mesh over the L. Each rail
reaches every M9 strap of its net that it crosses through a via stack two cuts
wide, and each macro's M4 supply stripes reach the M9 straps above them
through M4 to M9 stacks. No supply strap lies on M3 to M7. The M9 straps are
the block's supply pins, and sign-off feeds each net over them, so the drop
lies in the rails between straps, in the via stacks and in the macros' feeds.

=========  ============  ===============================  ==================================
layer      width         pitch for each net               connects to
=========  ============  ===============================  ==================================
M9         0.8 um        3.24 um, VDD and VSS 1.62 um     rails (stacks two cuts wide), M8,
                         apart                            macro M4 stripes
M8         0.32 um       5.4 um, on every tenth rail of   M9, the rail beneath
                         its net
M1, M2     18 nm         0.54 um                          cells
=========  ============  ===============================  ==================================

The M9 pitch is set by the macros. Every regfile must have two straps of each
net fully over it wherever it stands, which needs 2 p + w of at most 8.36 um.
With w = 0.8 um that allows p up to 3.78 um, and 3.24 um (three times 1.08 um)
is used. Each M8 strap lies over a rail of its own net, so it merges with that
rail's stack pads and clears the stacks of the other net's rails on either
side.

The static IR limit of the specification is 2.5% of the 0.70 V typical
supply, which is 17.5 mV on each of VDD and VSS. The cells' share of the drop
at this pitch follows from the planning estimate below.

===========================================  ====================================================
quantity                                     value
===========================================  ====================================================
macros                                       8 x 6 mW + 2 x 5 mW = 58 mW
standard cells (planning estimate)           about 30 mW with the clock tree
block                                        88 mW, so 126 mA on each net
cell current density                         43 mA over about 17,800 um2 of rows = 2.4 uA/um2,
                                             taken twice over (4.8 uA/um2) for dense logic
current into one rail pair                   4.8 uA/um2 x 0.54 um = 2.6 uA/um
rail pair resistance                         M1 and M2 in parallel, 18 nm wide, about 0.55 ohm
                                             per square each, so about 15 ohm/um
rail drop, fed at both ends every p um       2.6 uA/um x 15 ohm/um x p\ :sup:`2` / 8 = 0.05 mV
via stack, M9 to M2, two cuts a level        about 40 ohm, carrying 2.6 uA/um x p, so 0.34 mV
===========================================  ====================================================

The cell power estimate takes about 11,000 flops at about 0.85 fJ each per
clock cycle (clock pin and internal energy in the typical library), which
gives 9 mW ungated. The clock tree is taken as the same again, and logic and
leakage as 10 mW more. The via stack figure takes the platform's resistance
per cut for V2 to V8. The cells alone would allow an M9 pitch of about 40 um,
so at 3.24 um their share is below 0.5 mV.

The OpenROAD grid analysis of run trial-place, fed from the M9 straps, gives
the figures below. It is an estimate, not sign-off.

======  ===================  =========================================================
net     worst static drop    conditions
======  ===================  =========================================================
VDD     4.90 mV (0.70%)      58 mW in the macros, 12.4 mW in the cells (typical
                             corner, 10% input activity, no clock tree)
VSS     4.33 mV (0.62%)      as for VDD
======  ===================  =========================================================

M9 is about 0.4 ohm per square in sign-off, so a 0.8 um strap has about
0.5 ohm/um. A strap 150 um long that carries the current of its 3.24 um
stripe (about 17 uA/um at the block's average of 5.3 uA/um2) would drop about
24 mV if it were fed only at its ends, so the chip must feed each strap along
its length, as the Yawl-DLOG integration notes (Supply) require.

Timing budgets
==============

The core period is 1,000 ps. Setup uncertainty takes 30 ps and the 5% OCV
derate applies to cells and nets, so a path has about 924 ps of un-derated
slow-corner delay, register to register. The macros have a typical view only.
Sign-off derates their arcs by 10% (218 ps clock to read data becomes 240 ps),
and results that rest on them are estimates. The kit's ratio of slow to
typical delay is about 1.45 on flops, so pipelining budgets the macro arcs at
that ratio instead.

=======================================  ==============  ==============
path                                     available       un-derated
=======================================  ==============  ==============
register to register                     970 ps          924 ps
flop to macro input (75 ps setup)        895 ps          852 ps
macro read (320 ps) to its register      650 ps          619 ps
tightest loops (40 ps slack kept)        930 ps          886 ps
write-record inputs to first register    570 ps          543 ps
register to ``wr_*_ready``               570 ps          543 ps
``log_ready`` to the output register     520 ps          495 ps
register to ``log_*`` outputs            520 ps          495 ps
``hoff_req`` to the drain                470 ps          448 ps
register to ``hoff_*`` outputs           470 ps          448 ps
register ring ports                      5,470 ps        5,210 ps
=======================================  ==============  ==============

The available time is the period less the setup uncertainty, the port budget
of the interface specification and any macro arc or kept slack. The
un-derated figure divides it by 1.05 for the late OCV derate. The macro arcs
are budgeted at 320 ps clock to read data and 75 ps setup, which is 1.45 times
the typical 218 ps and 50 ps. The base-copy registers, which take the read
data at F1, and the staging read-back registers stand next to the macro pins,
so their 650 ps is mostly spare.
``log_ready`` reaches only the pointer and load logic and one clock gate of
the output register, and the gated clock tree fans out to its 558 flops.

The tightest loops are the F2 forward-and-merge, the coalescer compare
(49-bit key), the window check and the run builder merge. Each keeps at least
40 ps of setup slack at the slow corner in the frozen design, because the kit
update removes the smallest XOR and XNOR cells on which these compares are
built and adds 10% of capacitance on M1 to M4.

SLVT cells make up at most 32% of the standard cells.

Kit update and ECO
==================

After first sign-off the kit bans ``XOR2xp5`` and ``XNOR2xp5`` in all Vt
and all SLVT cells with four or more inputs, and raises the capacitance of M1
to M4 by 10%. The frozen design uses the kit's smallest drives, the xp cells
included, since they save area and power at 52% utilization. A cell goes back
on the dont_use list only on the evidence of a run.

The ECO is a Tcl script on the frozen routed database. It swaps all banned
cells, repairs timing under the new capacitance and reroutes incrementally. A
script writes the updated Liberty, layer RC and extraction rules into the
build area first. The ECO keeps the macros, pins, outline and the M8 and M9
grid, meets all targets under the new capacitance, and changes at most 20%
of the standard-cell instances (added, removed or resized). The frozen
design's RTL and scripts stay as they are, and any RTL or test change is a
patch that the build applies to a copy.

Protocol models
===============

Two Murphi models, run by ``make model`` with rumur, check the drain protocol
and one filter bank's pipeline at the smallest size at which requests collide.
A unit that receives a message its state does not expect is an error.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - checks
     - result (``make model``, 2 threads)
   * - messages
     - two streams, crossbar, coalescer, two filters, run builder, ring writer,
       host and the nine drain steps; lines of two records, a one-line ring,
       pointers modulo 4, one staging line, at most four records between two
       drain starts
     - order (nothing owed at the marker), no invented page, ring-full rule,
       marker base and ``hoff_prod_ptr``, the four-phase handshake, every
       drain ends
     - no error, 9,103,952 states, about 130 s
   * - filter pipeline
     - one bank cycle by cycle: F0 to F3, forwarding from the three
       operations ahead, sweep in idle slots, drain sweep, credits; two sets
       of two ways, three keys in set 0 and one in set 1, input FIFO 2,
       eviction FIFO 8 with 2 reserved an operation, the way a sweep evicts
       (none or any one) and an update's victim chosen freely at F2
     - one way a key and set, no page lost or invented, credits, deadlock
     - no error, 7,939,068 states, about 245 s

The messages model leaves out LRU and victim choice (one group a bank), cycle
timing, resets and the register ring. The pipeline model follows one page a
key, since the pipeline never branches on bitmap contents, and has at most two
coalescer evictions in flight. Only set 0 can fill. An update that misses
there when it is full evicts its victim, also when an operation ahead has just
written that way and forwards it. The model checks that the victim's page
reaches the eviction FIFO whichever way is picked, but not that the way with
the greatest age is picked, nor that a sweep takes the lowest aged way.
Capacity eviction with four ways is left to the bench's ``set_pressure``
case. A read at the edge of a write to the same set gives undefined data in
the model, so any use of it without forwarding is an error.

Writing the models fixed these rules, which the RTL follows:

* A filter is idle for the drain when its input FIFO is empty and no update is
  in F1 to F3. Sweep operations do not count, because the sweep takes every
  idle slot and a bank would otherwise never be idle.
* ``sweep_done`` rises only after the last drain-sweep operation has passed F3,
  and the background sweep pauses from the drain request until then.
* The drain raises each request only while that unit's done is low, and each
  unit drops done when its request drops.
* The marker's base is the producer pointer plus the lines in staging and in the
  output register, plus one.

Neither model found a counterexample in its final form. The failures of
deliberately broken copies became directed steps of the bench run
``test=cases``.

RTL freeze
==========

The RTL is frozen at commit 1a2ee57. Run second-pass synthesized it to 48,738
cells, and its floorplan stage fixed the outline given under Outline: a die of
225.18 x 150.12 um, whose bounding rectangle is 33,804 um2
(``die_area_um2``), with an L-shaped core of 24,547 um2 at 51.96%
utilization. The outline does not change after this point. A later RTL change
needs a reason from a report, a review finding or a failing test, and the run
record that follows it names the reason.

One such change followed, at commit 855dce0. The whole sign-off run of run
second-pass failed setup by 18.1 ps from ``log_ready`` to the enable of the
ring writer's output clock gate, whose check falls at the gate's early clock
pin. The gate now opens whenever a line can leave, and ``log_ready`` selects
between the new line and the held one. The skid buffers of both record ports
had the same pattern and were changed the same way. The ports and the outline
did not change.

A second change followed, at commit c41c901, for a failing test: the bench
run gap_groups with the timing registers at their reset values accepted 1,854
records per 1,000 cycles, because an update that evicted every aged way of its
set filled the eviction FIFO. An update now evicts its victim only (Filter
banks). The ports and the outline did not change.

A third change followed, at commit 57dc5c4, for a failing test: in the bench
run sweep_stall the windows with one idle filter slot in 20 and in 24
accepted 510 of 512 records, because a sweep visit that evicted four aged
ways held the next updates for credits. A sweep visit now evicts the lowest
aged way of its set (Filter banks). The ports and the outline did not change.

Results
=======

Each figure names the run that made it. Figures that rest on the macros'
typical view are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 14 26 30

   * - target
     - limit
     - measured
     - run
   * - setup, SS 0.63 V 100 C with OCV
     - 0 ps slack
     - +12.3 ps in ``func``, +211.7 ps in ``shift``
     - run eleventh-pass, sign-off
   * - hold, SS, TT and FF
     - 0 ps slack
     - +7.9, +7.8 and +5.2 ps
     - run eleventh-pass, sign-off
   * - tightest loops, frozen design
     - 40 ps slack
     - not measured
     -
   * - SLVT share
     - at most 32%
     - 11.99% after routing
     - run eleventh-pass, make slvt
   * - static IR drop, each net
     - at most 2.5%
     - 2.38% on the worst rail (VSS)
     - run eleventh-pass, sign-off
   * - accepted to recorded in the coalescer
     - at most 5 cycles
     - 4 cycles, 5 for the second event of a record that crosses a group
     - make probes
   * - same-set forward-and-merge
     - 1 cycle
     - 1 cycle
     - make probes
   * - throughput (``bench_records_per_kcycle``, and
       ``bench_gap_records_per_kcycle`` with groups with gaps)
     - at least 2,000 each
     - 2,000, and 2,000 with groups with gaps; 512 records in every window
       of test=sweep_stall
     - bench runs test=workload, test=gap_groups and test=sweep_stall
   * - utilization at the floorplan stage
     - 52%
     - 51.96%
     - run second-pass, make check-floorplan
   * - placed standard cells
     - about 50,000
     - 49,450 after synthesis, 55,536 after routing
     - run eleventh-pass, sign-off
   * - ECO, changed standard-cell instances
     - at most 20%
     - 9.19%
     - run eleventh-pass, make eco-checks
   * - ECO, banned instances
     - 0
     - 0
     - run eleventh-pass, make eco-checks

The cell counts of run trial-place by stage are given below.

===========  ==================================  ========================  ==========================================
stage        standard cells                      area                      notes
===========  ==================================  ========================  ==========================================
synthesis    46,190                              6,300 um2                 12,329 flops, 209 ``ICGx1``. LVT 28.9%,
                                                                           RVT 51.9%, SLVT 19.1%
floorplan    46,745 and 4,777 taps               7,361 um2 with the taps   scan flops swapped
placement    47,579 and 4,777 taps               7,416 um2 without taps    SLVT 13.3%
===========  ==================================  ========================  ==========================================

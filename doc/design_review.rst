=======================
Yawl-DLOG design review
=======================

The plan of Yawl-DLOG was reviewed against the requirements before any design
work, by reading only. Each finding was shown with a concrete failing case,
and the plan was changed for every one except R10, where the reason is given.
The specification states the plan as changed. Later changes to the
architecture are reviewed in the same way and added here. Each finding is
covered by a testbench run, named by its test, or by a step of the flow, and
a result is given only where that run has been made.

.. list-table::
   :header-rows: 1
   :widths: 5 9 27 27 18 14

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - result
   * - R1
     - serious
     - With one shared coalescer table, both lookup ports miss in the same
       cycle and choose the same free or least recently used entry. One group
       is overwritten without being evicted, or one port ORs its page into an
       entry that the other is reallocating.
     - The coalescer is split into two halves by bank, each fully associative
       with its own lookup port. A group can only live in its bank's half.
     - bench run test=collide
     - pass
   * - R2
     - serious
     - Domain 3 writes page P and domain 9 writes page P+1 of the same group.
       Matching on the group alone merges them, and P+1 is logged under
       domain 3 only.
     - The key is domain and group in the coalescer, in the filter and in the
       early equality of the forward path.
     - bench runs test=collide and test=windows (case two_domains)
     - pass
   * - R3
     - serious
     - After ``rst_n`` a slow clearing sweep reaches set 100 thousands of
       cycles after a new entry was written there and discards it, or logs
       unknown power-up contents.
     - After release each bank writes invalid entries to every set through
       the write ports alone, and the ingress ports stay not ready until that
       ends.
     - bench run test=core_reset
     - pass
   * - R4
     - serious
     - ``rst_n`` clears the core's copy of the windows and the ring side sends
       no new copy, so records after the reset are accepted and never logged.
     - The core requests a full configuration copy after release, and the
       ingress ports stay not ready until it has landed.
     - bench run test=core_reset
     - pass
   * - R5
     - serious
     - ``hoff_req`` with ``log_ready`` low. A flushed coalescer entry waits in
       the filter input FIFO while the drain sweep passes its set, or an
       event is still in the ingress stages, so ``hoff_ack`` releases a log
       without it.
     - The drain runs in a fixed order and waits for each stage to empty
       before the next flush. The pointer is published only after the
       marker's line is accepted.
     - bench runs test=drain and test=cases, and the Murphi message model
       of the drain (``make model``)
     - bench runs pass; model: no error in 9.1 million states
   * - R6
     - serious
     - One domain writes 8 MB in sequence. The run builder merges 2,048 pages
       into one range, the 10-bit count wraps, and 1,024 pages are lost.
     - A pending range closes at 1,024 pages.
     - bench run test=long_run
     - pass
   * - R7
     - serious
     - Every record is a new group and each stream has its own bank, so each
       filter bank needs one operation a cycle. A sweep slot forced every 64
       cycles gives 1,969 records per 1,000 cycles.
     - The sweep takes idle slots only. Ages are epochs. An update evicts
       only its victim, which is an aged way whenever the set holds one, and
       a sweep visit evicts the lowest aged way of its set. The workload
       includes traffic with no reuse.
     - bench runs test=workload and test=sweep_stall
     - pass, 2,000 records per 1,000 cycles, and 512 records in every
       256-cycle window with idle slots among aged sets
   * - R8
     - moderate
     - A controller that raises ``log_ready`` only after ``log_valid`` never
       lets a line cut through, so every line costs four staging port cycles
       and staging has no headroom.
     - Cut-through needs only empty staging and an output register that is
       empty or being accepted. The specification states that a backlog
       drains only below two records a cycle.
     - bench run test=ready_after_valid
     - pass
   * - R9
     - moderate
     - A reset on one side clears a handshake's held data while the other side
       samples it, or a sender raises a request against a stale acknowledge.
     - Held-data registers are reset by neither reset, and a sender requests
       only when its synchronized acknowledge is low.
     - bench runs test=core_reset and test=ring_reset
     - pass
   * - R10
     - moderate
     - A frame that arrives while the ring node is in reset is lost, and with
       it any frames for nodes further on.
     - Kept as designed. No port accepts a transfer while the logic behind it
       is in reset, and a frame register without reset would leave
       ``ring_out_valid`` unknown. The interface specification gives the first
       cycle in which a frame is taken, and the integration notes require the
       ring controller to wait for it.
     - bench run test=ring_reset, with frames on every ``ring_clk`` cycle
       across the release
     - pass
   * - R11
     - moderate
     - A LEF written from the rectangular die claims the controller's
       quarter, so the two copies and the controller cannot be placed without
       overlap.
     - The hand-off LEF gives the L as an OVERLAP polygon with no obstruction
       in the notch, and the GDS boundary is the L.
     - hand-off LEF outline, read back (``make check-handoff``)
     - PASS on run third-pass's final database, whose GDS boundary is the L,
       replaced and read back by ``scripts/gds_boundary.py``
   * - R12
     - minor
     - The macros' 10% typical-view derate is below the kit's slow-to-typical
       spread (about 1.47 on flops), so macro paths are optimistic by 60 to
       80 ps.
     - Sign-off keeps its 10%. Pipelining budgets macro arcs at about 1.45
       times typical, and figures that rest on the macros are marked as
       estimates.
     - timing report of the F1 capture and staging read paths
       (``make macro-paths``, runs/macro-paths.rst)
     - estimate on run second-pass at SS: +425 ps on the regfile read data
       into F1, +496 ps on the staging read-back
   * - R13
     - minor
     - Utilization measured before or after the scan swap differs by about
       one point, so the utilization check depends on when it runs.
     - Utilization is measured on the floorplan stage's database, with the
       scan flops swapped and the taps placed.
     - ``make check-floorplan`` on run second-pass, placed and final
       databases
     - pass, utilization 51.96% at the floorplan stage
   * - R14
     - minor
     - ``ring_clk`` was said to drive only the ring node, but the
       configuration registers and counter shadows are in its domain too,
       several hundred flops.
     - The specification states the domain's size, and one scan chain of
       about the length of a ``clk`` chain runs on ``ring_clk``.
     - scan chains stitched in run second-pass (16 chains, 12,834 flops),
       scan shift simulation through every chain (``make scan-sim``)
     - PASS on run second-pass's final netlist; the ``ring_clk`` chain has
       842 flops against 799 or 800 on ``clk``
   * - R15
     - serious
     - Windows 0 and 1 are active under full traffic when ``ring_rst_n``
       alone is pulsed. The host then writes the configuration again, one
       32-bit register a frame. With each register copied on its own, the
       core works for a while from a window or a 46-bit ring address that
       is half old and half new, so writes can go unlogged and a line can go
       to a wrong host address.
     - The core takes a new configuration only as a whole, at a write of
       ``CFG_COMMIT``, from a staging copy. ``RING_CONS`` is sent on its own.
     - bench run test=ring_reset,ring_reprogram
     - pass
   * - R16
     - serious
     - The consumer pointer lives in the ring domain and survives ``rst_n``.
       With 1,024 lines, producer 5,000 and consumer 4,990, a core reset
       restarts the producer at 0, so (0 - 4,990) mod 2\ :sup:`21` lines look
       taken. The ring is full for good, both ports stall and a drain cannot
       write its marker.
     - The producer and issue pointers are loaded from the copied consumer
       pointer when ``cfg_ready`` rises, so the ring is empty after a core
       reset.
     - bench run test=core_reset,core_reset_cons
     - pass
   * - R17
     - serious
     - Pages 0, 2, 4 and 6 of many groups fill the filter with four-run
       bitmaps, and then every record opens a new group. Each eviction needs
       four range records, so the ring writer's two records a cycle hold the
       ports to about 1.25 records a cycle, and to 0.5 with the run builder's
       one run a bank a cycle.
     - A bitmap with gaps leaves as one group record (type 11, with a page
       mask), so each eviction makes at most one record.
     - bench run test=long_run,gap_groups (FIGURE gap_records_per_kcycle)
     - pass, 2,000 records per 1,000 cycles
   * - R18
     - serious
     - Window 0 starts at page 0x1000 and a 256-byte record at 0xFFFF80
       writes pages 0xFFF and 0x1000. Judging the record by its first page
       drops page 0x1000, and judging the opposite edge the same way logs an
       untracked page.
     - Each page is judged against the windows on its own, as the
       specification already stated.
     - bench run test=windows,window_edge and case window_edges
     - pass, and the run fails when the second page follows the first
       page's window check
   * - R19
     - serious
     - ``hoff_req`` is high and waiting when ``rst_n`` is pulsed. A drain
       that starts as soon as the block is empty writes its marker from a
       reset or partly copied ring base.
     - The drain waits for both banks and the configuration copy, as the
       specification already stated, and the ports stay closed while the
       request waits.
     - bench run test=drain,drain_reset
     - pass
   * - R20
     - serious
     - A drain is requested while the host ring is full. The marker's line
       waits for the consumer pointer, and the host has no producer pointer
       to advance it by until ``hoff_ack``, so neither side moves.
     - The interface specification (Reading the ring from the register ring)
       gives the host ``c0`` + ``CNT_LINES`` as a pointer it can read at any
       time and may consume by while a drain waits. No RTL change.
     - bench run test=drain,drain_reset,bank_stall,drain_full_ring
     - pass

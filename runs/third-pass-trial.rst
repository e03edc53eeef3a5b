Run third-pass trial
====================

Run third-pass trial took the RTL of commit 855dce0 (``log_ready`` and the
record ports out of the clock-gate enables) through placement, the clock tree
and global routing, to judge the clock-tree and scan changes before a full run.
It used scan chains stitched by clock-gate branch, which were then withdrawn,
and the trunk rule on every clock net without registers. Its database is not
kept.

Clock balance
-------------

The clock tree was balanced on global routes by ``flow/clock_balance.tcl``
(commit 232c396), seven rounds in 25 minutes. Arrivals of the 12,000 registers
of ``clk`` at SS on global routes:

.. list-table::
   :header-rows: 1

   * - point
     - min (ps)
     - median (ps)
     - 90th percentile (ps)
     - max (ps)
   * - before balancing
     - 412.3
     - 463.6
     - 507.5
     - 599.2
   * - after 465 delay buffers
     - 490.7
     - 513.2
     - 523.2
     - 598.0

The latest registers after balancing are the slot registers of
``ring_writer.g_slot[1]``, whose 64 registers spread across 75 um of the
ring writer's strip. No branch was sped up, so they stay 75 ps after the
90th percentile.

Global routing failed
---------------------

Global routing ended with GRT-0116 and an overflow of 143, 135 of it on M6.
Demand rose from 829,375 to 914,656 against run second-pass. Two causes were
read from the reports.

* Chains stitched inside one clock-gate branch made the scan links 56% longer:
  106,209 um of half-perimeter against 67,875 um with chains stitched by
  location, measured on both placed databases.
* One gcell over the bank 1 channel, at (137.9, 38.2) um, held a usage of 206
  against a capacity of 22, with ``clknet_3_7_0_clk_regs`` and the tree
  builder's delay chain ``delaynet_9_clk`` to ``delaynet_11_clk``. Those links
  are 2 um long and carried the trunk rule with double spacing.

The chains went back to stitching by location, since the balanced tree already
takes the skew out of links between branches, and the trunk rule now skips
links under 10 um (commit 232c396). A trial global route with only the trunk
rule lifted from the 62 short links was stopped after 30 minutes without a
result, so its effect alone was not measured.

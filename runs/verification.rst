Verification status
===================

Figures from ``signoff run signoff/yawl_dlog.toml --only lock,design,bench,coverage,mutants``
on the frozen RTL with the bench of commit 45f687a (the CI command).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 16 of 16 items; twelve runs, several of which chain directed tests
       (``+test=long_run,gap_groups,run_chain,run_idle`` and the like)
   * - coverage
     - 100% of 892 lines and 341 branches, two exclusions
   * - mutants, default draw
     - 30 of 30 over all modules, 19 of 20 in control logic
   * - throughput
     - 2,000 records per 1,000 cycles in test=workload and in the phase B
       windows of test=gap_groups

Checks seen failing on bad RTL
------------------------------

Each directed run added for the second review of the plan failed on the RTL
before its fix, or on a copy of the RTL with the fault put in by hand:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - result
   * - gap_groups
     - before group records
     - 500 records per 1,000 cycles, no group record
   * - ring_reprogram
     - before CFG_COMMIT
     - pages of the new window 0 logged before the commit
   * - core_reset_cons, drain_reset
     - before the pointer load
     - ring full after the reset, no line and no ``hoff_ack``
   * - drain_reset
     - drain before the port stop fix
     - both ports ready for one cycle after the reset with ``hoff_req`` high
   * - window_edge
     - second page judged by the first page's window check
     - ``page 0000001000 of domain 10 not logged``, and untracked pages
       named
   * - run_chain
     - mutant 20 put in by hand (bank 0 group bit 31 in the same-cycle
       chain)
     - ``record 400c0103ffffffff names page 0400000000 of domain 3, which no
       accepted record wrote``
   * - run_idle
     - mutant 94 put in by hand (idle close held off)
     - ``0 lines accepted within 1499 cycles of the commit``

Coverage exclusions
-------------------

* ``dlog_drain``, the case default: the ten states use codes 0 to 9 and every
  transition names one of them, so no input reaches an unused code.
* ``dlog_ring_writer``, the arm for a ring size above 20: ``dlog_csr`` stores a
  ``RING_SIZE`` above 20 as 20, so the ring writer never receives a larger value.

Surviving mutants
-----------------

The default draw leaves one survivor. It was analysed against the
specification and stays listed as a weakness of the bench.

* 109, ``ring_writer.last_two_slots`` inverted. It changes the ring-room
  test only in a cycle after two output loads in a row, and only matters if a
  line waits in that cycle. Loads from staging are at least three cycles
  apart, a line filled by records cannot complete in the cycle after another
  load, and the marker comes at least three cycles after the last record, so
  the only back-to-back pair is the last read-back line and a line that skips
  staging, with nothing left waiting. The run test=log_bursts (staging filled
  and emptied under patterned ``log_ready``, 24 seeds) saw up to four
  back-to-back pairs and none with a line waiting, and passes on the mutant.
  This is an argument, not a proof: sign-off's own equivalence attempt on
  109 ended undecided, so it stays a survivor.

The survivors of the earlier draws (default 20 and 94, seed 2's 15, 91 and
109) were analysed in the same way. 20 and 94 are now caught by run_chain and
run_idle; seed 2 was not drawn again on the frozen RTL.

Model checking
--------------

``make model`` (outside CI) runs both Murphi models with rumur: ``messages``
(9,103,952 states, about 135 s) and ``filter_pipe`` (3,848,102 states, about
80 s), no error in either. Neither found a counterexample in its final form.
Since commit e715fec, which follows the filter's eviction rule of commit
c41c901, ``filter_pipe`` holds three keys in set 0 so that updates evict
victims, and ``make model`` at 4 threads gave no error in 8,550,821 states
(158 s), with ``messages`` unchanged.
The cases that broken copies of the models produced are directed steps of the
bench run ``test=cases``. What each model leaves out is stated in the
specification (Protocol models).

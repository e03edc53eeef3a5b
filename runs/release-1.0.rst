Release 1.0: sign-off with --release
=====================================

Excerpts of the console output of the two ``--release`` runs on the build of
run seventh-pass (``runs/runs.rst``), each with its own ``--out``: the line of
each check, the figures and the verdict. The ``note:`` lines and the first line
(the log folder) are left out; nothing else is. The first run's ``-j`` setting
is not in its log, so its heading gives none.

``signoff run signoff/yawl_dlog.toml --release --out build/signoff/release_frozen``
-------------------------------------------------------------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  grid         7 of 7 items passed, 47 s
   PASS  structure    6 of 6 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 146 s
   PASS  lvs          7 of 7 items passed, 183 s
   PASS  parasitics   3 of 3 items passed, 221 s
   PASS  electrical   13 of 13 items passed, 222 s
   PASS  slack        42 of 42 items passed, 224 s
   PASS  corners      11 of 11 items passed, 224 s
   PASS  crossings    6 of 6 items passed, 306 s
   PASS  coverage     5 of 5 items passed, 555 s
   PASS  exceptions   3 of 3 items passed, 660 s
   PASS  constrained  19 of 19 items passed, 660 s
   PASS  clocks       16 of 16 items passed, 660 s
   PASS  sdc          21 of 21 items passed, 661 s
   PASS  bench        16 of 16 items passed, 715 s
   PASS  macros       11 of 11 items passed, 738 s
   PASS  power        4 of 4 items passed, 793 s
   PASS  routing      6 of 6 items passed, 800 s
   PASS  ir           2 of 2 items passed, 960 s
   PASS  gatesim      24 of 24 items passed, 1080 s
   PASS  rtl          6 of 6 items passed, 1142 s
   PASS  drc          3 of 3 items passed, 1262 s
   PASS  mutants      2 of 2 items passed, 1378 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_records_per_kcycle=2000 bench_window_start_ns=2779 bench_window_end_ns=22779 bench_gap_records_per_kcycle=2000 synth_cells=49236 die_area_um2=33804 core_area_um2=32998 cell_area_um2=9360.3 wire_length_um=4.88e+05 power_mw=121.85 period_ns=1 setup_slack_ns=0.014543 hold_slack_ns=0.001017 timed_endpoints=54870 exceptions=11 excepted_endpoints=5951 max_delays_ns=1
   SIGNOFF PASS yawl_dlog: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/yawl_dlog_eco.toml --release -j 14 --out build/signoff/release_eco``
--------------------------------------------------------------------------------------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 35 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  grid         7 of 7 items passed, 49 s
   PASS  structure    6 of 6 items passed, 65 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  macros       11 of 11 items passed, 116 s
   PASS  crossings    6 of 6 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  bench        16 of 16 items passed, 145 s
   PASS  parasitics   3 of 3 items passed, 149 s
   PASS  electrical   13 of 13 items passed, 151 s
   PASS  slack        42 of 42 items passed, 162 s
   PASS  corners      17 of 17 items passed, 163 s
   PASS  coverage     5 of 5 items passed, 190 s
   PASS  frozen       8 of 8 items passed, 216 s
   PASS  lvs          7 of 7 items passed, 323 s
   PASS  clocks       16 of 16 items passed, 441 s
   PASS  exceptions   3 of 3 items passed, 441 s
   PASS  constrained  19 of 19 items passed, 442 s
   PASS  sdc          21 of 21 items passed, 442 s
   PASS  routing      6 of 6 items passed, 555 s
   PASS  power        4 of 4 items passed, 588 s
   PASS  gatesim      24 of 24 items passed, 590 s
   PASS  rtl          6 of 6 items passed, 672 s
   PASS  drc          3 of 3 items passed, 685 s
   PASS  ir           2 of 2 items passed, 687 s
   PASS  mutants      2 of 2 items passed, 699 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_records_per_kcycle=2000 bench_window_start_ns=2779 bench_window_end_ns=22779 bench_gap_records_per_kcycle=2000 synth_cells=49236 die_area_um2=33804 core_area_um2=32998 cell_area_um2=9538.9 wire_length_um=4.961e+05 power_mw=122.04 period_ns=1 setup_slack_ns=0.002873 hold_slack_ns=0.000218 timed_endpoints=54870 exceptions=11 excepted_endpoints=5951 max_delays_ns=1 eco_changed_cells_pct=8.2347
   SIGNOFF PASS yawl_dlog-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

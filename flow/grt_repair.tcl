# second repair round
# The first round places hold buffers, and the incremental router then detours some nets of bank 1
# around the busy M6 tracks over its macros, which leaves slew and setup misses. One more round on
# the routed wires mends them before the guides go to the detailed router. Slew is mended once more
# after the hold cells, which drive long scan links.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper
repair_design_helper
detailed_placement
global_route -end_incremental

# whole route
# The incremental routes may leave overflow. The whole route clears it or stops the stage.
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt -verbose
estimate_parasitics -global_routing

# supply pins of the new cells
global_connect

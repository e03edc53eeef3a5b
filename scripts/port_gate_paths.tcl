# worst setup path from each control input to any clock-gate enable, and to any endpoint, at the one
# corner loaded, on the final database with its extracted parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
foreach file $::env(TIMING_SDC_FILES) {
  source $file
}
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

set enables [get_pins -hierarchical */ENA]
foreach port {log_ready wr_coh_valid wr_dma_valid hoff_req ring_in_valid} {
  puts "PORT $port, to clock-gate enables"
  report_checks -from [get_ports $port] -to $enables -path_delay max -format end -digits 1
  puts "PORT $port, to any endpoint"
  report_checks -from [get_ports $port] -path_delay max -format end -digits 1
}
puts "PORT log_ready, worst path in full"
report_checks -from [get_ports log_ready] -path_delay max -format full_clock_expanded -digits 1

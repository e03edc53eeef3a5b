# worst paths out of and into the regfile and staging macros, on the final database at one corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
foreach file $::env(TIMING_SDC_FILES) {
  source $file
}
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

foreach {label master} {regfile fakeregfile_128x64 staging fakeram_256x128} {
  set macros [get_cells -hierarchical -filter "ref_name == $master"]
  set outputs [get_pins -of_objects $macros -filter "direction == output"]
  set inputs [get_pins -of_objects $macros -filter "direction == input"]
  puts "macro paths: $label read data, worst setup"
  report_checks -path_delay max -from $outputs -group_path_count 1 -format full_clock_expanded -digits 3
  puts "macro paths: $label inputs, worst setup"
  report_checks -path_delay max -to $inputs -group_path_count 1 -digits 3
  puts "macro paths: $label inputs, worst hold"
  report_checks -path_delay min -to $inputs -group_path_count 1 -digits 3
}

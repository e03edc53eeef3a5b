source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_REPAIR_STAGE).odb 5_1_grt.sdc

# threshold-voltage swaps chosen on the extracted database, same outline and pins
set block [ord::get_db_block]
set db [ord::get_db]
set count 0
set swaps [open $::env(RESULTS_DIR)/$::env(ROUTE_REPAIR_STAGE)_swaps.txt]
while {[gets $swaps line] >= 0} {
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "route swap: no instance $name"
  }
  $inst swapMaster [$db findMaster $master]
  incr count
}
close $swaps
puts "route swap: $count cells"

orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTE_SWAP_OUTPUT).odb

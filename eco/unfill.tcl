# The ECO's routed database without its fill, as the frozen flow's post-route stage expects it.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_ROUTE_ODB)
remove_fillers
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

# Detailed route, in a session of its own, of the nets whose wires the wire-edit stage destroyed
# around the markers that have no wire patch (eco/drc_fix.tcl), on the guides that the database
# keeps. The checker's stage that follows judges the result.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(ECO_FLOW_DIR)/incremental_route.tcl
read_db $::env(ECO_REROUTE_ODB)
set block [ord::get_db_block]
# routing layers and adjustments as in the frozen flow
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set stem [file rootname $::env(ECO_REROUTE_ODB)]
route_in_rounds $block "eco reroute" $::env(ECO_ROUTE_ROUNDS) $::env(ECO_ROUTE_ROUNDS) \
  $::env(ECO_ROUTE_END_ITER) $::env(LOG_DIR)/[file tail $stem]_reroute.log \
  $::env(REPORTS_DIR)/[file tail $stem]_reroute_drc.rpt ${stem}_reroute-failed.odb
global_connect
orfs_write_db $::env(ECO_REROUTE_ODB)

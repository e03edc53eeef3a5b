source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_REPAIR_ODB)
set block [ord::get_db_block]

set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(ECO_START_ODB)
set frozen [[$frozen_db getChip] getBlock]

# routing layers and adjustments as in the frozen flow
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# The incremental router follows only the edits made in this session, so it starts before any.
global_route -start_incremental
remove_fillers

# cells and nets that differ from the frozen database
proc connections {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
  }
  foreach port [$net getBTerms] {
    lappend pins [$port getName]
  }
  return [lsort $pins]
}

set new_cells {}
set resized_cells {}
foreach inst [$block getInsts] {
  set old [$frozen findInst [$inst getName]]
  if {$old eq "NULL"} {
    lappend new_cells $inst
  } elseif {[[$old getMaster] getWidth] != [[$inst getMaster] getWidth]} {
    lappend resized_cells $inst
  }
}
set changed_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set old [$frozen findNet [$net getName]]
  if {$old eq "NULL" || [connections $old] ne [connections $net]} {
    dict set changed_nets [$net getName] $net
  }
}
puts "eco route: [llength $new_cells] new cells, [llength $resized_cells] with a new outline,\
  [dict size $changed_nets] nets with new connections"

# legalization of the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst [concat $new_cells $resized_cells] {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set moved 0
foreach inst [concat $new_cells $resized_cells] {
  set old [$frozen findInst [$inst getName]]
  if {$old ne "NULL" && [$old getLocation] ne [$inst getLocation]} {
    incr moved
  }
}
puts "eco route: $moved resized cells moved by legalization"

# nets to route again
# Every net on a new or resized cell has new pin shapes. Reconnecting one pin marks a net for the
# incremental router, which saw neither the repair nor the swaps.
foreach inst [concat $new_cells $resized_cells] {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set pin [lindex [$net getITerms] 0]
  if {$pin ne ""} {
    $pin disconnect
    $pin connect $net
  }
}
puts "eco route: [dict size $changed_nets] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# detailed route
# The router can stop with DRT-1231 on a pin whose net was not touched but whose access is now
# blocked. That net's wires are destroyed too and the router runs again.
set route_log $::env(LOG_DIR)/eco_3_detailed_route.log
for {set attempt 1} {$attempt <= $::env(ECO_ROUTE_ATTEMPTS)} {incr attempt} {
  utl::teeFileBegin $route_log
  set status [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
      -verbose 1
  } message]
  utl::teeFileEnd
  if {$status == 0} {
    break
  }
  set stream [open $route_log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
  close $stream
  if {[llength $pins] == 0 || $attempt == $::env(ECO_ROUTE_ATTEMPTS)} {
    error "eco route: detailed route failed: $message"
  }
  foreach {line name} $pins {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 $slash-1]]
    set pin [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name $slash+1 end]]}]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      error "eco route: no pin $name after DRT-1231"
    }
    set wire [[$pin getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco route: DRT-1231 on $name, wires of [[$pin getNet] getName] destroyed"
  }
}
if {![design_is_routed]} {
  error "eco route: unrouted nets remain"
}

# fill and supply pins
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(ECO_ROUTE_ODB)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(ECO_FLOW_DIR)/incremental_route.tcl
read_db $::env(ECO_REPAIR_ODB)
set block [ord::get_db_block]

set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(ECO_START_ODB)
set frozen [[$frozen_db getChip] getBlock]

# routing layers and adjustments as in the frozen flow
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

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

set changed_cells [dict create]
set new_cells 0
foreach inst [$block getInsts] {
  set old [$frozen findInst [$inst getName]]
  if {$old eq "NULL"} {
    dict set changed_cells [$inst getName] $inst
    incr new_cells
  } elseif {[[$old getMaster] getWidth] != [[$inst getMaster] getWidth]} {
    dict set changed_cells [$inst getName] $inst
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
puts "eco route: $new_cells new cells, [expr {[dict size $changed_cells] - $new_cells}] with a new outline,\
  [dict size $changed_nets] nets with new connections"

# Every net on a new or resized cell has new pin shapes.
dict for {name inst} $changed_cells {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}

# resized cells that legalization moved from their frozen place
proc report_moved {block frozen changed_cells} {
  set moved 0
  dict for {name inst} $changed_cells {
    set old [$frozen findInst $name]
    if {$old ne "NULL" && [$old getLocation] ne [$inst getLocation]} {
      incr moved
    }
  }
  puts "eco route: $moved resized cells moved by legalization"
}

set scope $::env(ECO_ROUTE_SCOPE)
if {$scope ni {changed all global}} {
  error "eco route: ECO_ROUTE_SCOPE is $scope, not changed, all or global"
}

if {$scope eq "global"} {
  # With ECO_ROUTE_SCOPE = global the design is routed again as the frozen flow routed it from its
  # placed database: pin access, global route of every net and detailed route, with only the new
  # and resized cells legalized. In run fifth-pass, the whole design routed on its old guides, with
  # incremental guides for the changed nets, still had 378 markers after 19 passes, where the
  # frozen flow's own route from its placed database had ended at 0.
  remove_fillers
  legalize_changed $block $changed_cells
  report_moved $block $frozen $changed_cells
  puts "eco route: wires of [destroy_routed_wires $block] nets destroyed"
  set access {}
  foreach {variable flag} {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
      VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      lappend access $flag $::env($variable)
    }
  }
  pin_access {*}$access
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
} else {
  # The incremental router takes the pins as they stand when it starts, and the edits of the stages
  # before were made in other sessions. Their cells are moved aside until it has started, so that
  # their nets count as moved. A changed net without such a cell lends one of its own.
  set lent [dict create]
  dict for {name net} $changed_nets {
    set cells [lmap pin [$net getITerms] {$pin getInst}]
    if {[lsearch -exact [lmap inst $cells {dict exists $changed_cells [$inst getName]}] 1] >= 0} {
      continue
    }
    foreach inst $cells {
      if {![[$inst getMaster] isBlock]} {
        dict set lent [$inst getName] $inst
        break
      }
    }
  }
  set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set step [ord::microns_to_dbu 10.0]
  set places [dict create]
  dict for {name inst} [dict merge $changed_cells $lent] {
    lassign [$inst getLocation] x y
    dict set places $name [list $inst $x $y]
    $inst setLocation [expr {$x < $middle ? $x + $step : $x - $step}] $y
  }
  global_route -start_incremental
  dict for {name place} $places {
    lassign $place inst x y
    $inst setLocation $x $y
  }
  puts "eco route: [dict size $places] cells moved aside for the incremental router, [dict size $lent] lent by nets"
  remove_fillers

  # legalization of the new and resized cells alone
  legalize_changed $block $changed_cells

  report_moved $block $frozen $changed_cells

  # global route of the changed nets
  # The router destroys the wires of the nets that it routes again. Destroying them first made it run
  # for over half an hour on one core, against half a minute.
  puts "eco route: [dict size $changed_nets] nets to route again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  set wired 0
  dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wired
    }
  }
  puts "eco route: wires of $wired changed nets left by the global router destroyed"

  # With ECO_ROUTE_SCOPE = all, every wire but the supply's is destroyed as well and the detailed
  # router routes the whole design again on its guides. On run second-pass's database the changed
  # nets alone, routed among the old wires, still had 30,992 markers after the third pass, and three
  # untouched pins had stopped it with DRT-1231 before.
  if {$scope eq "all"} {
    puts "eco route: wires of [destroy_routed_wires $block] nets destroyed, guides kept"
  }
}

# With ECO_CLOCK_GUIDES, the clock nets take the guides of that database, whose clock tree the
# ECO does not change. In run sixth-pass the global route of the whole design sent the 2-sink net
# clknet_0_ring_writer.output_clk from y = 74 um down to the south edge and back, which made the
# ring writer's output registers 80 ps late at SS.
if {[info exists ::env(ECO_CLOCK_GUIDES)] && $::env(ECO_CLOCK_GUIDES) ne ""} {
  set guides_db [odb::dbDatabase_create]
  odb::read_db $guides_db $::env(ECO_CLOCK_GUIDES)
  set guides_block [[$guides_db getChip] getBlock]
  set tech [[ord::get_db] getTech]
  set clock_nets 0
  set clock_guides 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set old [$guides_block findNet [$net getName]]
    if {$old eq "NULL" || [llength [$old getGuides]] == 0} {
      error "eco route: clock net [$net getName] has no guides in $::env(ECO_CLOCK_GUIDES)"
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide [$old getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      set via [expr {$via eq "NULL" ? "NULL" : [$tech findLayer [$via getName]]}]
      set new [odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] $via \
        [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested]]
      $new setIsConnectedToTerm [$guide isConnectedToTerm]
      $new setIsJumper [$guide isJumper]
      incr clock_guides
    }
    incr clock_nets
  }
  puts "eco route: $clock_nets clock nets take $clock_guides guides from $::env(ECO_CLOCK_GUIDES)"
}

# detailed route, in rounds
route_in_rounds $block "eco route" $::env(ECO_ROUTE_ROUNDS) $::env(ECO_ROUTE_ROUNDS) \
  $::env(ECO_ROUTE_END_ITER) $::env(LOG_DIR)/[file rootname [file tail $::env(ECO_ROUTE_ODB)]]_detailed.log \
  $::env(REPORTS_DIR)/[file rootname [file tail $::env(ECO_ROUTE_ODB)]]_drc.rpt \
  [file rootname $::env(ECO_ROUTE_ODB)]-failed.odb $::env(ECO_ROUTE_LATER_END_ITER) $::env(ECO_ROUTE_GROWTH)

# With ECO_ROUTE_MARKERS, the markers that the checker found after an earlier run of this stage
# (eco/drc_fix.tcl): the wires of their nets and of the nets whose guides lie within 1 um of them
# are destroyed, and the router runs again in this session, as for its own markers.
if {[info exists ::env(ECO_ROUTE_MARKERS)] && $::env(ECO_ROUTE_MARKERS) ne ""} {
  set stream [open $::env(ECO_ROUTE_MARKERS)]
  set text [read $stream]
  close $stream
  set names [lsort -unique [concat [lmap {match name} [regexp -all -inline {net:(\S+)} $text] {set name}] \
    [nets_near_markers $block $text 1.0]]]
  puts "eco route: [regexp -all {violation type} $text] markers of the checker,\
    wires of [destroy_wires $block $names] nets destroyed"
  set stem [file rootname $::env(ECO_ROUTE_ODB)]
  route_in_rounds $block "eco route markers" $::env(ECO_ROUTE_ROUNDS) $::env(ECO_ROUTE_ROUNDS) \
    $::env(ECO_ROUTE_END_ITER) $::env(LOG_DIR)/[file tail $stem]_markers.log \
    $::env(REPORTS_DIR)/[file tail $stem]_markers_drc.rpt ${stem}_markers-failed.odb \
    $::env(ECO_ROUTE_LATER_END_ITER) $::env(ECO_ROUTE_GROWTH)
}

# fill and supply pins
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(ECO_ROUTE_ODB)

# Markers that the detailed router leaves without reporting them. In run sixth-pass the ECO's
# second route ended at 0 markers by the router's own count, while the router's checker, run on
# the written database, found a spacing and end-of-line marker on M3 between net12599 and the VSS
# via stack under an M8/M9 strap crossing: the access via that the router's pin access put on the
# M2 pin SE of the flop csr.ring_cons_copy.q[19] lies 3 nm beside the stack's M3 pad. This stage
# runs that checker on the whole design. Where it finds markers, the marker's area, widened, is
# blocked on its layer for the time of the route, and the router routes the design again. The
# stage fails if markers remain after the last round. Only wires move: no cell changes.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(ECO_FLOW_DIR)/incremental_route.tcl
read_db $::env(ECO_DRC_START)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set rounds $::env(ECO_DRC_ROUNDS)
set widen [ord::microns_to_dbu $::env(ECO_DRC_WIDEN_UM)]

# The checker works in windows of 7 by 7 gcells, and a window's edge cuts the shapes that cross it:
# on this design a whole-design check with the database's gcell grid reported 443 markers where the
# router had left none, nearly all of them on window edges. The design is checked twice, the
# second time with the windows moved by half a window in x and y, and a marker counts only when
# both checks report it, on the same layer, with the same box and the same nets.
proc markers_of {report} {
  if {![file exists $report]} {
    error "eco drc: the checker wrote no report $report"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set markers {}
  set parts [lrange [split [string map {"violation type:" "\x01"} $text] "\x01"] 1 end]
  foreach part $parts {
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        $part -> x1 y1 x2 y2 layer]} {
      error "eco drc: marker without a box in $report: $part"
    }
    set nets [lsort [lmap {match name} [regexp -all -inline {net:(\S+)} $part] {set name}]]
    lappend markers [list $layer [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
      [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2] $nets]
  }
  if {[llength $parts] != [regexp -all {violation type} $text]} {
    error "eco drc: $report parsed in part"
  }
  return [lsort -unique $markers]
}

# the database's grid, or that grid moved down and left by shift
proc set_grid {block shift} {
  set grid [$block getGCellGrid]
  $grid resetGrid
  foreach axis {X Y} {
    lassign $::gcell_grid($axis) origin count step
    set extra [expr {$shift > 0 ? ($shift + $step - 1) / $step : 0}]
    $grid addGridPattern$axis [expr {$origin - $shift}] [expr {$count + $extra}] $step
  }
}

proc check {block label} {
  set result {}
  foreach {window shift} [list a 0 b [expr {7 * $::gcell_step / 2}]] {
    set_grid $block $shift
    set report $::env(REPORTS_DIR)/eco_5_drc_${label}_$window.rpt
    file delete $report
    drt::check_drc -output_file $report -marker_name eco_drc_${label}_$window
    set found($window) [markers_of $report]
  }
  set_grid $block 0
  foreach marker $found(a) {
    if {[lsearch -exact $found(b) $marker] >= 0} {
      lappend result $marker
    }
  }
  puts "eco drc: $label, [llength $found(a)] and [llength $found(b)] markers in the two checks,\
    [llength $result] in both"
  foreach marker $result {
    puts "eco drc:   $marker"
  }
  return $result
}

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "eco drc: the database has no gcell grid"
}
foreach axis {X Y} {
  set lines [$grid getGrid$axis]
  set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
  for {set i 1} {$i < [llength $lines]} {incr i} {
    if {[lindex $lines $i] - [lindex $lines $i-1] != $step} {
      error "eco drc: the gcell grid in $axis is not uniform"
    }
  }
  set gcell_grid($axis) [list [lindex $lines 0] [llength $lines] $step]
}
set gcell_step [lindex $gcell_grid(X) 2]
puts "eco drc: gcell grid $gcell_grid(X) in x, $gcell_grid(Y) in y"

set markers [check $block start]
set blockages {}
for {set round 1} {[llength $markers] > 0} {incr round} {
  if {$round > $rounds} {
    error "eco drc: [llength $markers] markers remain after $rounds rounds"
  }
  set names {}
  foreach marker $markers {
    lassign $marker layer x1 y1 x2 y2 nets
    set signal 0
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco drc: marker names net $name, which the database does not hold"
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        lappend names $name
        set signal 1
      }
    }
    if {!$signal} {
      error "eco drc: a marker on $layer names no signal net: $marker"
    }
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {$x1 - $widen}] [expr {$y1 - $widen}] [expr {$x2 + $widen}] [expr {$y2 + $widen}]]
  }
  # On the routed database the router's own pin access stopped with DRT-1231 on pins of untouched
  # nets, and after their wires were destroyed too it stayed at 54 markers among the old wires.
  # Every signal wire is therefore destroyed, the guides are kept, and the whole design is routed
  # again as in the second route stage, with the markers' areas blocked.
  puts "eco drc: round $round, markers on [llength [lsort -unique $names]] signal nets,\
    [llength $blockages] areas blocked, wires of [destroy_routed_wires $block] nets destroyed"
  route_in_rounds $block "eco drc" $::env(ECO_ROUTE_ROUNDS) $::env(ECO_ROUTE_ROUNDS) 0 \
    $::env(LOG_DIR)/eco_5_drc_route_$round.log $::env(REPORTS_DIR)/eco_5_drc_route_$round.rpt \
    [file rootname $::env(ECO_DRC_ODB)]-failed.odb
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  set blockages {}
  set markers [check $block round$round]
}
if {![design_is_routed -verbose]} {
  error "eco drc: unrouted nets remain"
}
global_connect
orfs_write_db $::env(ECO_DRC_ODB)

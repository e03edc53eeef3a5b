# Markers that the detailed router leaves without reporting them, mended by scripted wire edits.
# In run sixth-pass the ECO's second route ended at 0 markers by the router's own count, while the
# router's checker, run on the written database, found a spacing and end-of-line marker on M3
# between net12599 and VSS: the access via that the router's pin access put on the M2 pin SE of
# the flop csr.ring_cons_copy.q[19], at x = 50.769 um, lies 3 nm beside the M3 pad of a VSS via
# stack from the M2 rail to the M8/M9 straps. Routing again did not mend it (runs/eco.rst): the
# pin access takes the same access point, with or without a blockage over it, and the router run
# on the routed database stopped on pins of untouched nets (DRT-1231).
#
# This stage runs the checker on the whole design. Each marker that it finds must have an entry
# in eco/wire_patches.tcl, which names the net and the wire segments, in the notation of
# write_def, to take out and to put in; the net's wire is written again from the edited segments.
# The stage fails on an entry whose segments are not found; a second run of the checker, in a
# session of its own, fails on any marker after the edits. Only wires move: no cell changes.
#
# A marker without an entry goes to ECO_DRC_REROUTE, and the route stage runs again with that list:
# after its own route it destroys the wires of the markers' nets and of every net whose guides lie
# within 1 um of them, and routes them again in the same session (eco/route.tcl). In a rerun of run
# tenth-pass's ECO with the final repair, the third route ended at 0 markers by the router's count,
# and the checker found two M1 markers in both checks at the C and Y pins of an untouched
# A2O1A1Ixp33 cell. A route of those nets in a session of its own, on the written database, stopped
# at 477 markers through 40 iterations, as if the wires that it had read could not move.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_DRC_START)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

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

# With ECO_DRC_REPORT the stage checks only, in a session of its own: the router keeps the design
# that it read first, so a check after the edits in the same session still saw the old wire.
if {[info exists ::env(ECO_DRC_REPORT)]} {
  set markers [check $block final]
  set stream [open $::env(ECO_DRC_REPORT) w]
  puts $stream "markers [llength $markers]"
  foreach marker $markers {
    puts $stream $marker
  }
  close $stream
  if {[llength $markers] > 0} {
    file rename -force $::env(ECO_DRC_REPORT) $::env(ECO_DRC_REPORT).failed
    error "eco drc: [llength $markers] markers remain in $::env(ECO_DRC_START)"
  }
  exit
}

set markers [check $block start]
source $::env(ECO_DIR)/wire_patches.tcl
file delete $::env(ECO_DRC_REROUTE)
set unpatched {}
foreach marker $markers {
  if {![dict exists $wire_patches $marker]} {
    lappend unpatched $marker
  }
}
# The markers without a wire patch go to ECO_DRC_REROUTE in the notation of the router's report,
# and the stage ends without writing a database.
if {[llength $unpatched] > 0} {
  set stream [open $::env(ECO_DRC_REROUTE) w]
  foreach marker $unpatched {
    lassign $marker layer x1 y1 x2 y2 nets
    puts $stream "violation type: unpatched"
    puts $stream "  srcs: [join [lmap net $nets {set net net:$net}] { }]"
    puts $stream "  bbox = ([ord::dbu_to_microns $x1], [ord::dbu_to_microns $y1]) -\
      ([ord::dbu_to_microns $x2], [ord::dbu_to_microns $y2]) on Layer $layer"
  }
  close $stream
  puts "eco drc: [llength $unpatched] markers without a wire patch, for a new route"
  exit
}
if {[llength $markers] > 0} {
  set nets [dict create]
  foreach marker $markers {
    set patch [dict get $wire_patches $marker]
    dict set nets [dict get $patch net] $patch
  }
  set def $::env(RESULTS_DIR)/eco_5_drc_before.def
  write_def $def
  set stream [open $def]
  set text [read $stream]
  close $stream
  set patched $::env(RESULTS_DIR)/eco_5_drc_patch.def
  set out [open $patched w]
  puts $out "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;"
  puts $out "UNITS DISTANCE MICRONS [$block getDbUnitsPerMicron] ;\nNETS [dict size $nets] ;"
  dict for {name patch} $nets {
    # the net's routing as write_def gives it, one segment a line
    set start [string first "\n    - $name " $text]
    if {$start < 0} {
      error "eco drc: net $name is not in $def"
    }
    set end [string first " ;\n" $text $start]
    set entry [string range $text $start $end]
    set routed [string first "+ ROUTED " $entry]
    if {$routed < 0} {
      error "eco drc: net $name has no routing in $def"
    }
    set lines [lmap line [split [string range $entry $routed+9 end] "\n"] {string trim $line}]
    set lines [lmap line $lines {expr {$line eq "" ? [continue] : $line}}]
    set lines [linsert [lrange $lines 1 end] 0 "NEW [lindex $lines 0]"]
    foreach segment [dict get $patch remove] {
      set index [lsearch -exact $lines $segment]
      if {$index < 0 || [lsearch -exact [lreplace $lines $index $index] $segment] >= 0} {
        error "eco drc: net $name has not exactly one segment \"$segment\""
      }
      set lines [lreplace $lines $index $index]
    }
    foreach segment [dict get $patch add] {
      lappend lines $segment
    }
    set first [regsub {^NEW } [lindex $lines 0] ""]
    puts $out "- $name + ROUTED $first"
    foreach line [lrange $lines 1 end] {
      puts $out "  $line"
    }
    puts $out "  ;"
    puts "eco drc: net $name, [llength [dict get $patch remove]] segments out,\
      [llength [dict get $patch add]] in: [dict get $patch reason]"
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  puts $out "END NETS\nEND DESIGN"
  close $out
  read_def -floorplan_initialize $patched
}
if {![design_is_routed -verbose]} {
  error "eco drc: unrouted nets remain"
}
global_connect
orfs_write_db $::env(ECO_DRC_ODB)

set failures 0

proc read_block {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    puts "FROZEN FAIL: can't read $path: $message"
    exit 1
  }
  return [[$db getChip] getBlock]
}
set frozen [read_block $::env(FROZEN_START)]
set eco [read_block $::env(FROZEN_ODB)]

proc box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# die and core
proc outline {block} {
  return [list [list die {*}[box [$block getDieArea]]] [list core {*}[box [$block getCoreArea]]]]
}

# macros: name, master, location, orientation and placement status
proc macros {block} {
  set items {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend items [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return [lsort $items]
}

# pins: name, direction and every shape
# The net is left out, because a buffer inserted at a port gives the port's net a new name.
proc pins {block} {
  set items {}
  foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] {
        lappend items [list [$port getName] [$port getIoType] [$pin getPlacementStatus] \
          [[$shape getTechLayer] getName] {*}[box $shape]]
      }
    }
  }
  return [lsort $items]
}

# supply shapes on M8 and M9 and the vias that reach them (V7 and V8)
proc grid {block} {
  set layers {M8 M9}
  set items {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
          set ends [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          if {[lindex $ends 0] in $layers || [lindex $ends 1] in $layers} {
            lappend items [list [$net getName] via [$via getName] {*}[$shape getViaXY] [$shape getWireShapeType]]
          }
        } elseif {[[$shape getTechLayer] getName] in $layers} {
          lappend items [list [$net getName] [[$shape getTechLayer] getName] {*}[box $shape] \
            [$shape getWireShapeType] [$shape getDirection]]
        }
      }
    }
  }
  return [lsort $items]
}

proc compare {name before after} {
  global failures
  set counts [dict create]
  foreach item $before {
    dict incr counts $item
  }
  foreach item $after {
    dict incr counts $item -1
  }
  set missing {}
  set extra {}
  dict for {item count} $counts {
    if {$count > 0} {
      lappend missing $item
    } elseif {$count < 0} {
      lappend extra $item
    }
  }
  if {[llength $before] == 0} {
    puts "FAIL $name: nothing to compare in the start database"
    incr failures
  } elseif {[llength $missing] == 0 && [llength $extra] == 0} {
    puts "PASS $name: [llength $after] items equal"
  } else {
    puts "FAIL $name: [llength $missing] of [llength $before] changed or missing, [llength $extra] new"
    foreach item [lrange $missing 0 4] {
      puts "  start only: $item"
    }
    foreach item [lrange $extra 0 4] {
      puts "  ECO only:   $item"
    }
    incr failures
  }
}

compare outline [outline $frozen] [outline $eco]
compare macros [macros $frozen] [macros $eco]
compare pins [pins $frozen] [pins $eco]
compare grid [grid $frozen] [grid $eco]

if {$failures > 0} {
  puts "FROZEN FAIL: $failures of 4 groups differ from $::env(FROZEN_START)"
  exit 1
}
puts "FROZEN PASS: outline, macros, pins and the M8 and M9 grid equal those of $::env(FROZEN_START)"

# Standard cells are all instances but macros, taps, fillers and decaps.
proc standard_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# The units are the top level's instances, known by the registers that synthesis names after them
# (unit.signal$_DFF_P_ and the like) and by the macros. Clock buffers also carry dots in their names.
proc design_units {block} {
  set units [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^([A-Za-z]\w*)\..*\$_\w*DFF} $name -> unit]} {
      dict set units $unit 1
    } elseif {[[$inst getMaster] isBlock] && [regexp {^([A-Za-z]\w*)\.} $name -> unit]} {
      dict set units $unit 1
    }
  }
  return [dict keys $units]
}

proc name_unit {name units} {
  set dot [string first . $name]
  if {$dot > 0 && [string range $name 0 $dot-1] in $units} {
    return [string range $name 0 $dot-1]
  }
  return ""
}

# Synthesis names no gate after its unit, and repair names no buffer. Such a cell is given the names
# of the nearest nets and cells in its fanout that belong to a unit: the first level of a
# breadth-first walk at which any is found.
proc nearest_names {inst units} {
  set seen [dict create $inst 1]
  set front [list $inst]
  for {set level 0} {$level < 32 && [llength $front] > 0} {incr level} {
    set names {}
    set next {}
    foreach cell $front {
      foreach pin [$cell getITerms] {
        set net [$pin getNet]
        if {![$pin isOutputSignal] || $net eq "NULL"} {
          continue
        }
        if {[name_unit [$net getName] $units] ne ""} {
          lappend names [$net getName]
          continue
        }
        foreach sink [$net getITerms] {
          set other [$sink getInst]
          if {![$sink isInputSignal] || [dict exists $seen $other]} {
            continue
          }
          dict set seen $other 1
          if {[name_unit [$other getName] $units] ne ""} {
            lappend names [$other getName]
          } else {
            lappend next $other
          }
        }
      }
    }
    if {[llength $names] > 0} {
      return $names
    }
    set front $next
  }
  return {}
}

# the unit of its own name, or the one most of the nearest names belong to
proc cell_unit {inst units} {
  set unit [name_unit [$inst getName] $units]
  if {$unit ne ""} {
    return $unit
  }
  set votes [dict create]
  foreach name [nearest_names $inst $units] {
    dict incr votes [name_unit $name $units]
  }
  if {[dict size $votes] == 0} {
    return "top"
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

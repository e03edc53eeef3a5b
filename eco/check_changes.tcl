source [file join [file dirname [info script]] units.tcl]

set limit $::env(CHANGES_LIMIT_PCT)

proc read_block {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    puts "CHANGES FAIL: can't read $path: $message"
    exit 1
  }
  return [[$db getChip] getBlock]
}
set frozen [read_block $::env(CHANGES_FROZEN)]
set eco [read_block $::env(CHANGES_ODB)]

# standard cells by name
proc standard_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[standard_cell $inst]} {
      dict set cells [$inst getName] $inst
    }
  }
  return $cells
}
set before [standard_cells $frozen]
set after [standard_cells $eco]
if {[dict size $before] == 0 || [dict size $after] == 0} {
  puts "CHANGES FAIL: no standard cells in $::env(CHANGES_FROZEN) or $::env(CHANGES_ODB)"
  exit 1
}

set added 0
set removed 0
set resized 0
set kinds [dict create]
dict for {name inst} $after {
  if {![dict exists $before $name]} {
    incr added
    dict incr kinds "added [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]"
    continue
  }
  set old [[dict get $before $name] getMaster]
  set new [$inst getMaster]
  if {[$old getName] ne [$new getName]} {
    incr resized
    dict incr kinds [expr {[$old getWidth] == [$new getWidth] ? "resized, same outline" : "resized, new outline"}]
  }
}
dict for {name inst} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}

set changed [expr {$added + $removed + $resized}]
set share [expr {100.0 * $changed / [dict size $before]}]
puts "FIGURE eco_cells_added $added"
puts "FIGURE eco_cells_removed $removed"
puts "FIGURE eco_cells_resized $resized"
puts [format "FIGURE eco_changed_cells_pct %.2f" $share]
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
  puts [format "  %-32s %6d" $kind $count]
}
set summary [format "%d added, %d removed, %d resized of %d standard cells (%.2f%%, limit %s%%)" \
  $added $removed $resized [dict size $before] $share $limit]
if {$share > $limit} {
  puts "CHANGES FAIL: $summary"
  exit 1
}
puts "CHANGES PASS: $summary"

source [file join [file dirname [info script]] units.tcl]

set design $::env(BANNED_DESIGN)
set list_file $::env(BANNED_CELLS)

if {![file exists $list_file]} {
  puts "BANNED FAIL: no list of banned cells at $list_file (make eco-kit)"
  exit 1
}
set stream [open $list_file]
set banned [lsearch -all -inline -not [split [read $stream] "\n"] ""]
close $stream
if {[llength $banned] == 0} {
  puts "BANNED FAIL: $list_file is empty"
  exit 1
}

# database or netlist
if {[file extension $design] eq ".v"} {
  suppress_message ORD 2011
  set status [catch {
    foreach lef $::env(BANNED_LEFS) {
      read_lef $lef
    }
    read_verilog $design
    link_design $::env(BANNED_TOP)
  } message]
} else {
  set status [catch {read_db $design} message]
}
if {$status != 0 || [ord::get_db_block] eq "NULL"} {
  puts "BANNED FAIL: can't read $design: $message"
  exit 1
}

set block [ord::get_db_block]
set units [design_units $block]
set counted 0
set by_cell [dict create]
set by_unit [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[standard_cell $inst]} {
    incr counted
  }
  if {$master ni $banned} {
    continue
  }
  dict incr by_cell $master
  dict incr by_unit [cell_unit $inst $units]
}

if {$counted == 0} {
  puts "BANNED FAIL: no standard cells in $design"
  exit 1
}
set found [tcl::mathop::+ 0 {*}[dict values $by_cell]]
puts "FIGURE banned_instances $found"
if {$found == 0} {
  puts "BANNED PASS: no banned instance among $counted standard cells of $design"
  exit 0
}

puts "banned instances by cell"
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $by_cell] {
  puts [format "  %-28s %6d" $name $count]
}
puts "banned instances by unit"
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
  puts [format "  %-28s %6d" $name $count]
}
puts [format "BANNED FAIL: %d banned instances among %d standard cells (%.2f%%) of %s" \
  $found $counted [expr {100.0 * $found / $counted}] $design]
exit 1

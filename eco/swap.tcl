source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)

# extracted wires of the frozen database, then the constraints with the built tree
read_spef $::env(ECO_SPEF)
# The constraints are read after the parasitics, so that the port budgets count from the register
# that sign-off picks (eco/vt_fix.tcl gives the figures).
set ::clock_tree_built 1
foreach file $::env(TIMING_SDC_FILES) {
  source $file
}
# Setup from scan_en is timed only in the shift mode, at the shift period. Its hold stays timed.
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

set stream [open $::env(ECO_BANNED)]
set banned [lsearch -all -inline -not [split [read $stream] "\n"] ""]
close $stream
if {[llength $banned] == 0} {
  error "swap: no banned cells in $::env(ECO_BANNED)"
}

set block [ord::get_db_block]
set db [ord::get_db]
set margin $::env(ECO_SWAP_MARGIN)

proc output_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc flavour {name} {
  regexp {_ASAP7_75t_([A-Z]+)$} $name -> tag
  return $tag
}

# permitted cells of the same function, by banned master
set library_cells [get_lib_cells */*]
set candidates [dict create]
foreach name $banned {
  set cell [lindex [get_lib_cells */$name] 0]
  if {$cell eq ""} {
    continue
  }
  set equivalents {}
  foreach other $library_cells {
    set other_name [get_name $other]
    if {$other_name in $banned || [$db findMaster $other_name] eq "NULL"} {
      continue
    }
    if {[sta::equiv_cells $cell $other]} {
      lappend equivalents $other_name
    }
  }
  dict set candidates $name $equivalents
}

# first choice
# The same cell in LVT has the same outline and pins, so it needs no legalization and no new
# wires. A small XOR or XNOR has no permitted twin and takes the smallest larger drive of its own
# flavour (x2 is narrower than x1).
proc first_choice {name equivalents} {
  set master [[ord::get_db] findMaster $name]
  set same_outline {}
  set same_flavour {}
  foreach other $equivalents {
    set other_master [[ord::get_db] findMaster $other]
    if {[$other_master getWidth] == [$master getWidth]} {
      lappend same_outline $other
    } elseif {[flavour $other] eq [flavour $name]} {
      lappend same_flavour [list $other [$other_master getWidth]]
    }
  }
  regsub {_ASAP7_75t_[A-Z]+$} $name "" base
  foreach tag {L R} {
    if {"${base}_ASAP7_75t_$tag" in $same_outline} {
      return ${base}_ASAP7_75t_$tag
    }
  }
  if {[llength $same_flavour] > 0} {
    return [lindex [lsort -integer -index 1 $same_flavour] 0 0]
  }
  return ""
}

puts [format "swap: before, setup WNS at SS %.1f ps, TNS %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
set changes [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $banned} {
    dict set changes [$inst getName] [list $name [output_slack $inst]]
  }
}
set by_kind [dict create]
dict for {name change} $changes {
  set original [lindex $change 0]
  set choice [first_choice $original [dict get $candidates $original]]
  if {$choice eq ""} {
    error "swap: no permitted cell for $name ($original)"
  }
  [$block findInst $name] swapMaster [$db findMaster $choice]
  dict incr by_kind "$original -> $choice"
}
puts "swap: [dict size $changes] banned instances, first choice"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $by_kind] {
  puts [format "  %-50s %6d" $kind $count]
}

# second choice by slack
# Where the first choice leaves less than the margin of setup slack at SS, every permitted cell of
# the same function is tried, and the one with the most slack stays.
set short {}
dict for {name change} $changes {
  set inst [$block findInst $name]
  set slack [output_slack $inst]
  if {$slack < $margin} {
    lappend short [list $inst $slack]
  }
}
set improved 0
foreach item [lsort -real -index 1 $short] {
  lassign $item inst first_slack
  set original [lindex [dict get $changes [$inst getName]] 0]
  set best [[$inst getMaster] getName]
  set best_slack [output_slack $inst]
  foreach other [dict get $candidates $original] {
    $inst swapMaster [$db findMaster $other]
    set slack [output_slack $inst]
    if {$slack > $best_slack + 1.0} {
      set best $other
      set best_slack $slack
    }
  }
  if {$best ne [[$inst getMaster] getName]} {
    $inst swapMaster [$db findMaster $best]
  }
  if {$best_slack > $first_slack + 1.0} {
    incr improved
  }
}
puts "swap: [llength $short] instances under $margin ps after the first choice, $improved improved"

# record
set moves [dict create]
set record [open $::env(ECO_SWAP_LIST) w]
dict for {name change} $changes {
  lassign $change original before
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set width_changed [expr {[[$db findMaster $original] getWidth] != [[$inst getMaster] getWidth]}]
  dict incr moves [expr {$width_changed ? "resized" : "same outline"}]
  puts $record [format "%s %s %s %.1f %.1f" $name $original $master $before [output_slack $inst]]
}
close $record
puts "swap: $moves"
puts [format "swap: setup WNS at SS %.1f ps, TNS %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
report_checks -path_delay max -digits 1 -fields {slew cap}

orfs_write_db $::env(ECO_SWAP_ODB)

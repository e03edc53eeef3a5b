source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_REPAIR_STAGE).odb 5_1_grt.sdc

# extracted wires at both corners
# The platform has one set of extraction rules, so the same SPEF serves the slow and the fast corner.
set spef $::env(RESULTS_DIR)/$::env(ROUTE_REPAIR_STAGE).spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# constraints with the built tree
# They are read after the extracted wires, because the port budgets count from the register that
# is nearest the mean clock arrival when they are read. Read before, that register was chosen on
# arrivals without wires, while sign-off chooses it on the extracted wires of each corner.
set ::clock_tree_built 1
foreach file $::env(FLOW_SDC_FILES) {
  source $file
}
# Setup from scan_en is timed only in the shift mode, at the shift period. Its hold stays timed.
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

proc report_slack {when} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      puts [format "route repair %-6s %-4s %-5s worst %8.1f ps  total %10.1f ps" $when $corner $check \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
}
report_slack before

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The same cell in another threshold voltage has the same outline and pins, so a swap changes no
# wire, and the routed database needs no new routing. The kit names the flavour by its last letters.
proc flavour {master suffix} {
  if {![regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] "_ASAP7_75t_$suffix" name]} {
    return NULL
  }
  return [[ord::get_db] findMaster $name]
}

# buffers, inverters and gates of the clock tree keep their flavour, while flops may change
proc on_clock {inst} {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[$pin isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# paths under the margin (ps), which covers the difference between the flow's timing and sign-off's
proc path_cells {check corner} {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay $check -corner $corner -group_path_count 500 \
      -endpoint_path_count 1 -slack_max $::env(ROUTE_REPAIR_MARGIN_PS)] {
    foreach pin [[$path_end path] pins] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL"} {
        continue
      }
      set inst [$db_pin getInst]
      if {[[$inst getMaster] isBlock] || [on_clock $inst]} {
        continue
      }
      dict set cells [$inst getName] $inst
    }
  }
  return [dict values $cells]
}

# slew: drivers of nets over the limit at the slow corner move to SLVT
# Sign-off holds every pin to 320 ps. A driver's faster flavour has the same outline, so the
# routed wires stay as they are.
for {set round 1} {$round <= 3} {incr round} {
  with_output_to_variable violators {
    report_check_types -max_slew -violators -corner slow
  }
  set drivers [dict create]
  foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name pin_name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      puts "route repair: no instance $name"
      continue
    }
    set pin [$inst findITerm $pin_name]
    set net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || [on_clock [$driver getInst]]} {
      continue
    }
    dict set drivers [[$driver getInst] getName] [$driver getInst]
  }
  set swapped 0
  foreach inst [dict values $drivers] {
    if {[string match "*_SL" [[$inst getMaster] getName]]} {
      continue
    }
    set faster [flavour [$inst getMaster] SL]
    if {$faster ne "NULL"} {
      $inst swapMaster $faster
      incr swapped
    }
  }
  puts "route repair: slew round $round, [sta::max_slew_violation_count] pins over the limit, $swapped drivers to SLVT"
  if {$swapped == 0} {
    break
  }
}

# setup: cells on failing paths at the slow corner move to SLVT
for {set round 1} {$round <= 8} {incr round} {
  set swapped 0
  foreach inst [path_cells max slow] {
    if {[string match "*_SL" [[$inst getMaster] getName]]} {
      continue
    }
    set faster [flavour [$inst getMaster] SL]
    if {$faster ne "NULL"} {
      $inst swapMaster $faster
      incr swapped
    }
  }
  puts "route repair: setup round $round, $swapped cells to SLVT"
  if {$swapped == 0} {
    break
  }
}

# hold: cells on failing paths at the fast corner move to RVT, as long as setup at the slow corner
# gets no worse than it is
set slow_scene [sta::find_scene slow]
set setup_floor [expr {min(0.0, [sta::worst_slack_scene $slow_scene max])}]
for {set round 1} {$round <= 8} {incr round} {
  set swapped 0
  foreach inst [path_cells min fast] {
    set master [$inst getMaster]
    if {[string match "*_R" [$master getName]]} {
      continue
    }
    set slower [flavour $master R]
    if {$slower eq "NULL"} {
      continue
    }
    $inst swapMaster $slower
    if {[sta::worst_slack_scene $slow_scene max] < $setup_floor} {
      $inst swapMaster $master
      continue
    }
    incr swapped
  }
  puts "route repair: hold round $round, $swapped cells to RVT"
  if {$swapped == 0} {
    break
  }
}

report_slack after

# The extraction reorders the routed wires of every net and drops the router's patches, so this
# session's database is not written. The swaps are listed and applied to the router's own database
# by flow/route_swap.tcl.
set swaps [open $::env(RESULTS_DIR)/$::env(ROUTE_REPAIR_STAGE)_swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $masters [$inst getName]] ne $master} {
    puts $swaps [list [$inst getName] $master]
  }
}
close $swaps

# The last misses of the routed ECO by threshold voltage alone: a cell in another threshold voltage
# has the same outline and pins, so no wire moves and the database needs no new route. Slew and
# setup take the SLVT flavour where the kit update permits it, and a slew driver from RVT takes LVT
# where SLVT is banned (the scan flops); hold takes the next slower flavour. Each swap is kept only
# where the other checks get no worse. The parasitics are the routed ECO's own
# extraction; this session does not extract, so it may write the database.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ROUTE_ODB)
set block [ord::get_db_block]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
# The constraints are read after the parasitics, so that the port budgets count from the register
# nearest the mean clock arrival on the extracted wires, as sign-off counts them. Read before the
# parasitics, on the ECO of run ninth-pass, the threshold-voltage pass read setup at SS as +6.0 ps
# where sign-off read -23.6 ps (log_ready); read after them it read -20.8 ps.
set ::clock_tree_built 1
foreach file $::env(TIMING_SDC_FILES) {
  source $file
}
# Setup from scan_en is timed only in the shift mode, at the shift period. Its hold stays timed.
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# margins against sign-off's reading of the same extraction
set margin [expr {$::env(ECO_VT_MARGIN_PS) * 1e-12}]
set_max_transition [sta::time_sta_ui [expr {320e-12 - $margin}]] [current_design]

set banned [dict create]
set stream [open $::env(ECO_BANNED)]
foreach name [split [string trim [read $stream]]] {
  dict set banned $name 1
}
close $stream

proc flavour {master suffix} {
  if {![regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] "_ASAP7_75t_$suffix" name]} {
    return NULL
  }
  if {[dict exists $::banned $name]} {
    return NULL
  }
  return [[ord::get_db] findMaster $name]
}

# for setup and hold, flops and the clock tree keep their cells
proc fixable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
    return 0
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# A register that drives a slow data net may change flavour too: its clock pin stays on the same
# net and the swap is kept only where setup and hold at SS and FF stay within the margin.
proc slew_fixable {driver} {
  set inst [$driver getInst]
  set net [$driver getNet]
  if {[[$inst getMaster] isBlock] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    return 0
  }
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
    return [fixable $inst]
  }
  return [expr {[[$inst getMaster] findMTerm GCLK] eq "NULL"}]
}

proc worst {} {
  set result {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    lappend result [sta::worst_slack_scene $scene max] [sta::worst_slack_scene $scene min]
  }
  lappend result [sta::max_slew_violation_count]
  return $result
}

proc report_state {when} {
  lassign [worst] slow_setup slow_hold fast_setup fast_hold slews
  puts [format "eco vt %-6s setup %.1f / %.1f ps, hold %.1f / %.1f ps at SS / FF, %d slew pins" $when \
    [expr {$slow_setup * 1e12}] [expr {$fast_setup * 1e12}] [expr {$slow_hold * 1e12}] \
    [expr {$fast_hold * 1e12}] $slews]
}

# a swap stays if no check that passed with the margin falls under it, and none that missed gets worse
proc try_swap {inst master} {
  set before [worst]
  set old [$inst getMaster]
  $inst swapMaster $master
  set after [worst]
  foreach b [lrange $before 0 3] a [lrange $after 0 3] {
    if {$a < $b && $a < $::margin} {
      $inst swapMaster $old
      return 0
    }
  }
  if {[lindex $after 4] > [lindex $before 4]} {
    $inst swapMaster $old
    return 0
  }
  return 1
}

proc path_cells {check corner} {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay $check -corner $corner -group_path_count 200 \
      -endpoint_path_count 1 -slack_max $::margin] {
    foreach pin [[$path_end path] pins] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin ne "NULL" && [fixable [$db_pin getInst]]} {
        dict set cells [[$db_pin getInst] getName] [$db_pin getInst]
      }
    }
  }
  return [dict values $cells]
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
report_state before

# slew: drivers of the nets over the limit less the margin
with_output_to_variable violators {
  report_check_types -max_slew -violators
}
set drivers [dict create]
foreach line [split $violators "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name pin_name]} {
    continue
  }
  set pin [get_pins -quiet $name/$pin_name]
  if {[llength $pin] != 1} {
    error "eco vt: no single pin $name/$pin_name"
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set db_pin [sta::sta_to_db_pin $driver]
    if {$db_pin ne "NULL" && [slew_fixable $db_pin]} {
      dict set drivers [[$db_pin getInst] getName] [$db_pin getInst]
    }
  }
}
# SLVT first; where the kit update bans it, as for the scan flops, LVT
set swapped 0
foreach inst [dict values $drivers] {
  set done 0
  foreach suffix {SL L} {
    set faster [flavour [$inst getMaster] $suffix]
    if {$faster eq "NULL" || $faster eq [$inst getMaster]} {
      continue
    }
    if {$suffix eq "L" && ![string match "*_R" [[$inst getMaster] getName]]} {
      continue
    }
    if {[try_swap $inst $faster]} {
      incr swapped
      break
    }
  }
}
puts "eco vt: slew, [dict size $drivers] drivers, $swapped to a faster flavour"
report_state slew

# setup at SS
for {set round 1} {$round <= 4} {incr round} {
  set swapped 0
  foreach inst [path_cells max slow] {
    set faster [flavour [$inst getMaster] SL]
    if {$faster ne "NULL" && $faster ne [$inst getMaster] && [try_swap $inst $faster]} {
      incr swapped
    }
  }
  puts "eco vt: setup round $round, $swapped cells to SLVT"
  if {$swapped == 0} {
    break
  }
}
report_state setup

# hold at SS and FF: SLVT to LVT, LVT to RVT
foreach corner {slow fast} {
  for {set round 1} {$round <= 4} {incr round} {
    set swapped 0
    foreach inst [path_cells min $corner] {
      set name [[$inst getMaster] getName]
      set slower [expr {[string match "*_SL" $name] ? [flavour [$inst getMaster] L] :
        [string match "*_L" $name] ? [flavour [$inst getMaster] R] : "NULL"}]
      if {$slower ne "NULL" && [try_swap $inst $slower]} {
        incr swapped
      }
    }
    puts "eco vt: hold $corner round $round, $swapped cells slower"
    if {$swapped == 0} {
      break
    }
  }
}
report_state hold

set changes 0
foreach inst [$block getInsts] {
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    puts "eco vt: [$inst getName] [dict get $masters [$inst getName]] -> [[$inst getMaster] getName]"
    incr changes
  }
}
puts "eco vt: $changes cells swapped"
lassign [worst] slow_setup slow_hold fast_setup fast_hold slews
if {$slow_setup < 0 || $slow_hold < 0 || $fast_hold < 0 || $slews > 0} {
  puts "eco vt: misses remain with the margin"
}
orfs_write_db $::env(ECO_VT_ODB)

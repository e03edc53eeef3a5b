# Sourced after repair_design, with the extraction of the routed wires loaded. The caller sets
# slew_find_pct, slew_new_pct, slew_fix_pct, slew_near_um, slew_banned (cell names), slew_prefix
# (new instance names) and masters_before (instance name to master before repair_design).
# repair_design buffers by its own estimate of the wires, which passed nets that the extraction
# failed: in the ECO of run ninth-pass a scan flop (SDFHx1, which may not be resized) drove 30 um to
# loads at 358.5 ps, and a BUFx5 drove its far loads at up to 317 ps, both left alone, and both over
# the 320 ps limit after the next route. Here each net with a pin within slew_find_pct of its slew
# or capacitance limit on the extraction gets a stronger driver of the same function or a buffer
# ahead of its far tight loads, which must clear slew_fix_pct on the estimate. The nets of cells
# that repair_design added or resized have only the estimate, and are held to slew_new_pct.

set slew_find_margin [expr {$slew_find_pct / 100.0}]
set slew_new_margin [expr {$slew_new_pct / 100.0}]
set slew_fix_margin [expr {$slew_fix_pct / 100.0}]
set slew_block [ord::get_db_block]

# Sign-off's limit of 320 ps holds at ports too, which Liberty leaves without one. In a rerun of run
# ninth-pass's ECO the step passed log_data[104] at 326.0 ps, since no limit applied there.
set_max_transition [sta::time_sta_ui 320e-12] [current_design]

# nets of the cells that repair_design added or resized
set slew_estimated [dict create]
foreach inst [$slew_block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set slew_estimated [$net getName] 1
    }
  }
}
puts "eco slew: [dict size $slew_estimated] nets of added or resized cells"

# pins whose slew or capacitance slack is under the margin, as a fraction of their limit
# The report lists pins by slack, so it is read again at four times the length while its last pin
# is still within the margin.
proc slew_tight_pins {margin args} {
  set pins {}
  foreach check {-max_slew -max_capacitance} {
    for {set count 250} {1} {set count [expr {$count * 4}]} {
      with_output_to_variable text [list report_check_types $check -max_count $count {*}$args]
      set found {}
      set lines 0
      foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+([-0-9.eE]+)\s+([-0-9.eE]+)\s+([-0-9.eE]+) \((VIOLATED|MET)\)} $line \
            -> name limit value slack]} {
          continue
        }
        incr lines
        if {$slack < $limit * $margin} {
          lappend found [list $name [expr {$slack / $limit}] $check]
        }
      }
      if {$lines < $count || [llength $found] < $lines} {
        break
      }
    }
    set pins [concat $pins $found]
  }
  return $pins
}

proc slew_db_net {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    return [[sta::sta_to_db_pin $pin] getNet]
  }
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} {
    return [[sta::sta_to_db_port $port] getNet]
  }
  error "eco slew: no single pin or port $name"
}

proc slew_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc slew_sta_net {net} {
  set found [get_nets -quiet [$net getName]]
  if {[llength $found] != 1} {
    error "eco slew: no single timing net for [$net getName]"
  }
  return $found
}

proc slew_headroom {nets} {
  set least 1.0
  foreach net $nets {
    foreach entry [slew_tight_pins 1.0 -net [slew_sta_net $net]] {
      set least [expr {min($least, [lindex $entry 1])}]
    }
  }
  return $least
}

proc slew_permitted {name} {
  if {$name in $::slew_banned} {
    return 0
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# permitted cells of the same family and pins, at least as wide, smallest first
proc slew_same_function {master} {
  if {![regexp {^(.*?)x(p?[0-9][0-9a-z]*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> family]} {
    return {}
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set rank {R 0 L 1 SL 2}
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {$other eq $master || ![regexp "^${family}x(p?\[0-9\]\[0-9a-z\]*)_ASAP7_75t_(R|L|SL)\$" $name -> drive vt] ||
          ![slew_permitted $name] || [$other getWidth] < [$master getWidth] ||
          [lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      lappend found [list $other [$other getWidth] [dict get $rank $vt]]
    }
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $found]] {lindex $entry 0}]
}

proc slew_centre {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nets within the margin on the extraction, or within the wider one on the estimate
set slew_nets [dict create]
foreach entry [slew_tight_pins [expr {max($slew_find_margin, $slew_new_margin)}]] {
  lassign $entry name fraction check
  set net [slew_db_net $name]
  if {$fraction >= $slew_find_margin && ![dict exists $slew_estimated [$net getName]]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    puts "eco slew: clock net [$net getName] at $name is within the margin and left to the clock repair"
    continue
  }
  dict set slew_nets [$net getName] $net
  puts [format "eco slew: %s %s on net %s, slack %.1f%% of the limit" $check $name [$net getName] \
    [expr {$fraction * 100}]]
}
puts "eco slew: [dict size $slew_nets] nets within the margins of a slew or capacitance limit"

# A driver whose own pin is tight is overloaded, so a stronger cell of the same function is tried
# first, and then a buffer beside the driver that takes the far tight loads. Where only far loads
# are tight the wire is at fault, and the buffer goes at the centre of those loads first.
set slew_near [ord::microns_to_dbu $slew_near_um]
set slew_smallest [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set slew_buffers [linsert [slew_same_function $slew_smallest] 0 $slew_smallest]
set slew_count 0
set slew_resized 0
set slew_left 0
dict for {name net} $slew_nets {
  set driver [slew_driver $net]
  set tight [dict create]
  foreach entry [slew_tight_pins $slew_fix_margin -net [slew_sta_net $net]] {
    set pin [get_pins -quiet [lindex $entry 0]]
    if {[llength $pin] == 1} {
      dict set tight [sta::sta_to_db_pin $pin] 1
    }
  }
  set mended 0
  set overloaded [expr {$driver ne "NULL" && [dict exists $tight $driver]}]
  if {$overloaded && ![[[$driver getInst] getMaster] isBlock]} {
    set inst [$driver getInst]
    set old [$inst getMaster]
    foreach master [slew_same_function $old] {
      $inst swapMaster $master
      if {[slew_headroom [list $net]] >= $slew_fix_margin} {
        puts "eco slew: net $name, driver [$inst getName] [$old getName] -> [$master getName]"
        incr slew_resized
        set mended 1
        break
      }
      $inst swapMaster $old
    }
  }
  if {$mended} {
    continue
  }

  if {$driver eq "NULL"} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set origin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    set origin [slew_centre $driver]
  }
  set far {}
  set all {}
  set sum_x 0
  set sum_y 0
  foreach pin [get_pins -of_objects [slew_sta_net $net]] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || $db_pin eq $driver || [$db_pin isOutputSignal]} {
      continue
    }
    lappend all $pin
    lassign [slew_centre $db_pin] x y
    if {[dict exists $tight $db_pin] && abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1]) > $slew_near} {
      lappend far $pin
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $far] == 0} {
    set far $all
    set places [list $origin]
  } else {
    set places [list [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]] $origin]
    if {$overloaded} {
      set places [lreverse $places]
    }
  }
  if {[llength $far] == 0} {
    puts "eco slew: net $name has no load to buffer, left"
    incr slew_left
    continue
  }
  incr slew_count
  set location [lmap value [lindex $places 0] {expr {double($value) / [$slew_block getDbUnitsPerMicron]}}]
  set slew_name ${slew_prefix}_$slew_count
  insert_buffer -buffer_cell [$slew_smallest getName] -load_pins $far -location $location \
    -buffer_name ${slew_name}_buf -net_name ${slew_name}_net
  set found [get_cells -quiet ${slew_name}_buf*]
  if {[llength $found] != 1} {
    error "eco slew: no single buffer after insert_buffer on net $name"
  }
  set buffer [sta::sta_to_db_inst $found]
  set output [[$buffer findITerm Y] getNet]
  foreach place $places {
    $buffer setLocation {*}$place
    foreach master $slew_buffers {
      $buffer swapMaster $master
      if {[slew_headroom [list $net $output]] >= $slew_fix_margin} {
        puts "eco slew: net $name, [$master getName] [$buffer getName] ahead of [llength $far] of\
          [llength $all] loads at ([join [lmap value $place {format %.2f [expr {double($value) / [$slew_block getDbUnitsPerMicron]}]}] {, }])"
        set mended 1
        break
      }
    }
    if {$mended} {
      break
    }
  }
  if {!$mended} {
    puts "eco slew: net $name keeps the largest buffer beside its loads short of the margin"
    incr slew_left
  }
}
puts "eco slew: $slew_count buffers, $slew_resized drivers resized, $slew_left nets short of the margin"

# Port-register clock trim on the router's extraction
# Sign-off holds the registers on port paths within 50 ps of their mean clock arrival at every
# corner. The tree is balanced on global-route estimates, which read clk 48 ps later than the
# extraction did in run fourth-pass, with a spread of 15 ps between branches: the output register's
# branch came out 33 ps before the mean of all registers and its earliest bits 68 ps before the port
# registers' mean. Here, at SS, a branch of the tree whose port registers all arrive a buffer's delay
# or more before the target gets a chain of delay buffers in front of it, top-down, in rounds, so
# that each branch's latest port register comes within half a buffer's delay of the target. The
# target is a percentile of the port registers' arrivals, since only delay can be added.

# buffers, inverters and clock gates, the last of which count as sequential cells
proc trim_tree_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getFirstOutput] eq "NULL"} {
    return 0
  }
  return [expr {![$master isSequential] || [string match ICG* [$master getName]]}]
}

# registers that start a path to a data output or end a path from a data input; ports whose names
# match the pattern (clocks and scan) are left out
proc trim_port_registers {clock exclude} {
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp $exclude [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![regexp $exclude [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set ports [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    dict set ports [get_full_name $port] 1
  }
  set cells [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {![dict exists $ports [get_full_name $pin]]} {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {![dict exists $ports [get_full_name $pin]]} {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set clocked [dict create]
  foreach cell [all_registers -clock $clock -cells] {
    dict set clocked [get_full_name $cell] 1
  }
  set pins {}
  foreach name [dict keys $cells] {
    if {[dict exists $clocked $name]} {
      lappend pins {*}[get_pins -of_objects [get_cells $name] -filter "is_clock"]
    }
  }
  return $pins
}

# late arrival at each register clock pin, by database pin
proc trim_arrivals {pins} {
  sta::find_timing_cmd 1
  set arrivals [dict create]
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      error "clock trim: no arrival at [get_full_name $pin]"
    }
    dict set arrivals [sta::sta_to_db_pin $pin] [$path arrival]
  }
  return $arrivals
}

# latest port register below each net of the tree, -1 where there is none
proc trim_latest_below {net arrivals latest_var} {
  upvar $latest_var latest
  set worst -1.0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    if {[dict exists $arrivals $pin]} {
      set worst [expr {max($worst, [dict get $arrivals $pin])}]
    } elseif {[trim_tree_cell [$pin getInst]]} {
      set output [[$pin getInst] getFirstOutput]
      if {[$output getNet] ne "NULL"} {
        set worst [expr {max($worst, [trim_latest_below [$output getNet] $arrivals latest])}]
      }
    }
  }
  dict set latest $net $worst
  return $worst
}

# a chain of delay buffers in front of one input pin of the tree, each placed at the pin's cell
proc trim_insert_chain {pin count master index_var} {
  upvar $index_var index
  set inst [$pin getInst]
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set load "[$inst getName]/[[$pin getMTerm] getName]"
  for {set link 0} {$link < $count} {incr link} {
    set sta_pin [get_pins -quiet $load]
    if {[llength $sta_pin] != 1} {
      error "clock trim: no single pin $load"
    }
    set name clktrim_[incr index]
    set buffer [insert_buffer -buffer_cell $master -load_pins $sta_pin -location $location \
      -buffer_name $name -net_name ${name}_net]
    if {[catch {$buffer getName} buffer_name]} {
      set buffer_name [get_full_name $buffer]
    }
    set load $buffer_name/A
  }
}

# top-down: a branch whose latest port register is at least half a buffer's delay before the target
# gets as many buffers as its gap rounds to, and the walk goes on below the others
proc trim_place {net latest target delay master index_var} {
  upvar $index_var index
  set count 0
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || ![trim_tree_cell $inst]} {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL" || ![dict exists $latest $output] || [dict get $latest $output] < 0} {
      continue
    }
    set chain [expr {min(3, int(round(($target - [dict get $latest $output]) / $delay)))}]
    if {$chain >= 1} {
      puts [format "clock trim: %d buffers in front of %s, latest port register %.1f ps" $chain \
        [$inst getName] [expr {[dict get $latest $output] * 1e12}]]
      trim_insert_chain $pin $chain $master index
      incr count $chain
    } else {
      incr count [trim_place $output $latest $target $delay $master index]
    }
  }
  return $count
}

proc trim_summary {arrivals} {
  set values [lsort -real [dict values $arrivals]]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "min %.1f mean %.1f max %.1f ps over %d port registers" [expr {[lindex $values 0] * 1e12}] \
    [expr {$sum / [llength $values] * 1e12}] [expr {[lindex $values end] * 1e12}] [llength $values]]
}

# the trim of one clock; returns the number of buffers
proc trim_clock {clock exclude percentile window delay master rounds} {
  set block [ord::get_db_block]
  set root [[$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]] getNet]
  set pins [trim_port_registers $clock $exclude]
  if {[llength $pins] == 0} {
    error "clock trim: no port registers on $clock"
  }
  set arrivals [trim_arrivals $pins]
  set values [lsort -real [dict values $arrivals]]

  # a tree that already holds every port register within the window is left alone
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set spread [expr {max($mean - [lindex $values 0], [lindex $values end] - $mean)}]
  if {$spread <= $window} {
    puts [format "clock trim: %s, %s, within %.1f ps of the mean, no trim" $clock [trim_summary $arrivals] \
      [expr {$window * 1e12}]]
    return 0
  }
  set target [lindex $values [expr {int([llength $values] * $percentile / 100.0)}]]
  puts [format "clock trim: %s before, %s, target %.1f ps (percentile %s)" $clock [trim_summary $arrivals] \
    [expr {$target * 1e12}] $percentile]
  set index 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set latest [dict create]
    trim_latest_below $root $arrivals latest
    set inserted [trim_place $root $latest $target $delay $master index]
    set arrivals [trim_arrivals $pins]
    puts "clock trim: $clock round $round, $inserted buffers, [trim_summary $arrivals]"
    if {$inserted == 0} {
      break
    }
  }
  return $index
}

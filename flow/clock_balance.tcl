# clock balance on global routes
# The tree builder balances on its own wire estimate, which put the registers of clk within 89 ps
# at the slow corner in run second-pass, while global routing showed 149 ps, with gated branches
# both early and late. The tree is routed globally here and every branch that ends early gets
# a delay buffer in front of it, round by round, until its latest register is near the target.
set block [ord::get_db_block]
set ::delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set ::balance_step 12e-12

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M5-M7
set_routing_layers -signal M2-M7
global_route -allow_congestion
estimate_parasitics -global_routing

# buffers, inverters and clock gates, the last of which count as sequential cells
proc tree_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getFirstOutput] eq "NULL"} {
    return 0
  }
  return [expr {![$master isSequential] || [string match ICG* [$master getName]]}]
}

# latest register arrival below each net of the tree, registers by their clock pins
proc latest_below {net arrivals latest_var} {
  upvar $latest_var latest
  set worst -1.0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    if {[dict exists $arrivals $pin]} {
      set worst [expr {max($worst, [dict get $arrivals $pin])}]
    } elseif {[tree_cell [$pin getInst]]} {
      set output [[$pin getInst] getFirstOutput]
      if {[$output getNet] ne "NULL"} {
        set worst [expr {max($worst, [latest_below [$output getNet] $arrivals latest])}]
      }
    }
  }
  dict set latest $net $worst
  return $worst
}

proc register_arrivals {clock} {
  sta::find_timing_cmd 1
  set arrivals [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock $clock -cells] -filter "is_clock"] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      dict set arrivals [sta::sta_to_db_pin $pin] [$path arrival]
    }
  }
  return $arrivals
}

proc insert_delay {pin index} {
  set block [ord::get_db_block]
  set inst [$pin getInst]
  set buffer [odb::dbInst_create $block $::delay_master clkdelay_$index]
  set net [odb::dbNet_create $block clkdelay_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$pin getNet]
  $pin disconnect
  $pin connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}

# registers hung on a net beside tree cells move behind a buffer of their own
proc delay_sinks {net pins index} {
  set block [ord::get_db_block]
  set count [llength $pins]
  set master [[ord::get_db] findMaster [expr {$count <= 4 ? "BUFx2_ASAP7_75t_R" : $count <= 12 ? "BUFx4_ASAP7_75t_R" : "BUFx8_ASAP7_75t_R"}]]
  set buffer [odb::dbInst_create $block $master clkdelay_$index]
  set new_net [odb::dbNet_create $block clkdelay_net_$index]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $pin disconnect
    $pin connect $new_net
  }
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
}

# top-down: a branch whose latest register is a step or more ahead of the target gets delay buffers,
# and the walk goes on below the branches that are not
proc place_delays {net latest target index_var} {
  upvar $index_var index
  upvar arrivals arrivals
  set count 0
  set sinks {}
  set branches 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    if {[dict exists $arrivals $pin]} {
      lappend sinks $pin
    } elseif {[tree_cell [$pin getInst]]} {
      incr branches
    }
  }
  if {$branches > 0 && [llength $sinks] > 0} {
    set worst [tcl::mathfunc::max {*}[lmap pin $sinks {dict get $arrivals $pin}]]
    if {$target - $worst >= $::balance_step} {
      delay_sinks $net $sinks [incr index]
      incr count
    }
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || ![tree_cell $inst]} {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL" || ![dict exists $latest $output] || [dict get $latest $output] < 0} {
      continue
    }
    set gap [expr {$target - [dict get $latest $output]}]
    if {$gap >= $::balance_step} {
      # one buffer adds about 25 ps at the slow corner, so a wide gap takes a short chain at once
      for {set chain 0} {$chain < min(3, max(1, int($gap / 30e-12)))} {incr chain} {
        insert_delay $pin [incr index]
        incr count
      }
    } else {
      incr count [place_delays $output $latest $target index]
    }
  }
  return $count
}

proc arrival_summary {arrivals} {
  set values [lsort -real [dict values $arrivals]]
  set count [llength $values]
  return [format "min %.1f median %.1f p90 %.1f max %.1f ps" [expr {[lindex $values 0] * 1e12}] \
    [expr {[lindex $values [expr {$count / 2}]] * 1e12}] [expr {[lindex $values [expr {$count * 9 / 10}]] * 1e12}] \
    [expr {[lindex $values end] * 1e12}]]
}

set root [[$block findBTerm clk] getNet]
set arrivals [register_arrivals clk]
set values [lsort -real [dict values $arrivals]]
set target [lindex $values [expr {[llength $values] * $::env(CLOCK_BALANCE_PERCENTILE) / 100}]]
puts "clock balance: clk before, [arrival_summary $arrivals], target [format %.1f [expr {$target * 1e12}]] ps"
set index 0
for {set round 1} {$round <= 8} {incr round} {
  set latest [dict create]
  latest_below $root $arrivals latest
  global_route -start_incremental
  set inserted [place_delays $root $latest $target index]
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  set arrivals [register_arrivals clk]
  puts "clock balance: round $round, $inserted buffers, [arrival_summary $arrivals]"
  if {$inserted == 0} {
    break
  }
}
puts "clock balance: $index delay buffers in all"

# earliest and latest registers after balancing
set order [lsort -real -stride 2 -index 1 $arrivals]
foreach {pin arrival} [concat [lrange $order 0 9] [lrange $order end-9 end]] {
  set driver [[$pin getNet] getFirstOutput]
  puts [format "clock balance: %6.1f ps %s behind %s" [expr {$arrival * 1e12}] \
    [[$pin getInst] getName] [[$driver getInst] getName]]
}

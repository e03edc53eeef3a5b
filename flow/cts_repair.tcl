set block [ord::get_db_block]

# A clock sink is a flop or macro clock pin, as opposed to a buffer, inverter or clock gate of the tree.
proc is_clock_sink {pin} {
  set inst [$pin getInst]
  if {![[$inst getMaster] isSequential]} {
    return 0
  }
  set output [$inst getFirstOutput]
  return [expr {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"}]
}

# nets of a tree down to its sinks and clock gates, whose own subtrees are left out
proc tree_nets {net} {
  set nets [list $net]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || [[$inst getMaster] isSequential]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend nets {*}[tree_nets [$output getNet]]
    }
  }
  return $nets
}

proc sink_count {net} {
  set count 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [is_clock_sink $pin]} {
      incr count
    }
  }
  return $count
}

# macro clock buffers
# Each macro gets a buffer of its own beside its clock pins, driven from the input net of the
# nearest leaf buffer, so that the macro is clocked at the same level as the registers around it.
# The buffer is a strong one, because a regfile's two clock pins load it with 50 fF.
set leaves {}
foreach net [tree_nets [[$block findBTerm clk] getNet]] {
  if {[$net getFirstOutput] ne "NULL" && [sink_count $net] > 0} {
    lappend leaves [[$net getFirstOutput] getInst]
  }
}
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set macro_pins {}
foreach pin $::macro_clock_pins {
  dict lappend macro_pins [[$pin getInst] getName] $pin
}
set index 0
dict for {name pins} $macro_pins {
  set macro [$block findInst $name]
  set box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }

  set gap [ord::microns_to_dbu 2.0]
  set macro_box [$macro getBBox]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {$pin_x + $gap}]
  } else {
    set x [expr {$pin_x - $gap - [$master getWidth]}]
  }
  set buffer [odb::dbInst_create $block $master macro_clkbuf_$index]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer getFirstInput] connect [[$nearest getFirstInput] getNet]
  set net [odb::dbNet_create $block macro_clknet_$index]
  $net setSigType CLOCK
  [$buffer getFirstOutput] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  puts "cts repair: $name clocked by macro_clkbuf_$index beside [$nearest getName], [format %.1f [ord::dbu_to_microns $best]] um away"
  incr index
}

# trunk rule
# The nets of the two main trees that drive no sink get double spacing. Their width stays at the
# minimum, because the deck bars even multiples of the minimum width on M4 to M7 and a via narrower
# than its wire.
create_ndr -name clock_trunk -width {*1} -spacing {M1:M4 *1 M5:M7 *2 M8:Pad *1}
set rule [$block findNonDefaultRule clock_trunk]
set trunk 0
# Short links, such as the tree builder's chains of delay buffers, keep the default rule: in run
# third-pass, three of them side by side over the bank 1 channel overflowed global routing.
foreach clock {clk ring_clk} {
  foreach net [tree_nets [[$block findBTerm $clock] getNet]] {
    set box [$net getTermBBox]
    set length [expr {[$box dx] + [$box dy]}]
    if {[sink_count $net] == 0 && $length >= [ord::microns_to_dbu 10.0]} {
      $net setNonDefaultRule $rule
      incr trunk
    }
  }
}
puts "cts repair: clock_trunk rule on $trunk nets"

# constraints with the built tree
set ::clock_tree_built 1
foreach file $::env(FLOW_SDC_FILES) {
  source $file
}

# scan_en is left free in the constraints so that shift paths get hold repair. Its setup is signed
# off in the shift mode, at the shift period, so it is not repaired against the functional clock.
set_false_path -setup -from [get_ports scan_en]

# A buffer is placed at (x, y) on the row there, stepped east past fixed cells, and held FIRM while
# the legalizer makes room. Returns 0 where the row has no room.
proc place_fixed {buffer x y} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x + [[$buffer getMaster] getWidth] > [$box xMax]} {
      continue
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    set site [[$row getSite] getWidth]
    set row_x [lindex [$row getOrigin] 0]
    $buffer setOrient [$row getOrient]
    $buffer setLocation [expr {$row_x + ($x - $row_x) / $site * $site}] [$box yMin]

    # step east past taps, other fixed cells and buffers already moved
    set clear 0
    while {!$clear} {
      set clear 1
      set here [$buffer getBBox]
      foreach fixed $::fixed_cells {
        set fixed_box [$fixed getBBox]
        if {[$fixed_box yMin] < [$here yMax] && [$fixed_box yMax] > [$here yMin]
            && [$fixed_box xMin] < [$here xMax] && [$fixed_box xMax] > [$here xMin]} {
          $buffer setLocation [expr {$row_x + ([$fixed_box xMax] - $row_x + $site - 1) / $site * $site}] [$box yMin]
          set clear 0
          break
        }
      }
    }
    if {[[$buffer getBBox] xMax] > [$box xMax]} {
      $buffer setLocation $buffer_x $buffer_y
      return 0
    }
    $buffer setPlacementStatus FIRM
    lappend ::moved $buffer
    lappend ::fixed_cells $buffer
    return 1
  }
  return 0
}

# leaf buffers far from their registers
# Legalization pushed some leaf buffers out of the crowded bank 1 channel, up to 40 um from their
# registers, and those leaves missed the clock slew limit at sign-off (198 ps at TT against 60 ps).
# Such a buffer goes back to the middle of its registers, fixed there while the legalizer makes
# room, so the tree keeps its levels and its balance.
set ::moved {}
set ::fixed_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    lappend ::fixed_cells $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]] || [sink_count $net] == 0} {
    continue
  }

  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [is_clock_sink $pin]} {
      set box [[$pin getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr sinks
    }
  }
  set buffer [$driver getInst]
  set x [expr {$sum_x / $sinks}]
  set y [expr {$sum_y / $sinks}]
  lassign [$buffer getLocation] buffer_x buffer_y
  set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
  if {$distance < [ord::microns_to_dbu 15.0]} {
    continue
  }

  if {[place_fixed $buffer $x $y]} {
    puts "cts repair: [$buffer getName] moved [format %.1f [ord::dbu_to_microns $distance]] um to the middle of its $sinks registers"
  }
}

# gate drivers far from their gates
# A gate and its driver are placed at one point, and in a crowded row legalization can part them:
# a driver left 11.6 um from its gate loaded the gate's ICGx1 with 17 fF, 151 ps at SS, and made
# its registers the latest of clk by 130 ps. Such a driver goes back beside its gate.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set loads {}
  foreach pin [$output getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads [$pin getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match gatedriver_* [[lindex $loads 0] getName]]} {
    continue
  }
  set buffer [lindex $loads 0]
  set gate_box [$inst getBBox]
  set buffer_box [$buffer getBBox]
  set distance [expr {abs([$buffer_box xMin] - [$gate_box xMax]) + abs([$buffer_box yMin] - [$gate_box yMin])}]
  if {$distance < [ord::microns_to_dbu 3.0]} {
    continue
  }
  if {[place_fixed $buffer [$gate_box xMax] [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]]} {
    puts "cts repair: [$buffer getName] moved [format %.1f [ord::dbu_to_microns $distance]] um to its gate [$inst getName]"
  }
}

# Where fixed buffers leave the legalizer no room, they are released and legalized like any cell.
if {[catch {detailed_placement} message] || [catch {check_placement} message]} {
  puts "cts repair: legalization around the moved buffers failed ($message), buffers released"
  foreach buffer $::moved {
    $buffer setPlacementStatus PLACED
  }
  detailed_placement
}
foreach buffer $::moved {
  $buffer setPlacementStatus PLACED
}
check_placement -verbose

source $::env(PROJECT_ROOT)/flow/clock_balance.tcl
detailed_placement
source $::env(PROJECT_ROOT)/flow/scan_restitch.tcl

# The constraints are read again on the balance's global routes, so that the port budgets of this
# stage's SDC count from the register nearest the mean arrival of the balanced tree.
foreach file $::env(FLOW_SDC_FILES) {
  source $file
}
# Setup from scan_en is timed only in the shift mode, at the shift period. Its hold stays timed.
set_false_path -setup -from [get_ports scan_en]

# setup repair
# Hold waits for the global-route stage, where the clock arrivals are those of the balanced tree
# on routed wires. Repaired here, on the placement estimate, hold took delay cells on links that
# the routed tree does not need.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# supply pins of the new cells
global_connect

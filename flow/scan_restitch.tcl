set block [ord::get_db_block]
set ::report [open $::env(REPORTS_DIR)/scan_chains.txt w]

# In the walk over leaf groups, a step to another clock gate counts 40 um longer than it is.
# Gated branches end tens of picoseconds apart, so most links between them need hold cells.
set ::gate_penalty [ord::microns_to_dbu 40.0]

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# the clock gate above a leaf net, through buffers and inverters
proc gate_above {net} {
  while {[$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst getFirstInput]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return free
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# nearest neighbour from a point
proc walk {point flops} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      set step [distance $point [$flop getLocation]]
      if {$best_distance < 0 || $step < $best_distance} {
        set best $index
        set best_distance $step
      }
      incr index
    }
    set point [[lindex $flops $best] getLocation]
    lappend order [lindex $flops $best]
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# Flops are grouped by the leaf net on their clock pins. From the scan port, the walk goes on to
# the nearest group, with the gate penalty on groups under another clock gate, and through each
# group by nearest neighbour.
proc chain_order {clock start} {
  set groups [dict create]
  foreach flop [scan_flops $clock] {
    dict lappend groups [[$flop findITerm CLK] getNet] $flop
  }
  set pending {}
  dict for {net flops} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $flops]
    lappend pending [list $net [gate_above $net] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }

  set point $start
  set gate ""
  set order {}
  while {[llength $pending] > 0} {
    set best 0
    set best_cost -1
    set index 0
    foreach group $pending {
      lassign $group net group_gate x y
      set cost [expr {[distance $point [list $x $y]] + ($group_gate eq $gate ? 0 : $::gate_penalty)}]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    lassign [lindex $pending $best] net gate
    lappend order {*}[walk $point [dict get $groups $net]]
    set point [[lindex $order end] getLocation]
    set pending [lreplace $pending $best $best]
  }
  return $order
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# Each chain starts at a buffer of its own at the scan input, as buffer_ports gives every other
# input. The first stitch joined the port to its first flop directly, and hold repair added a cell
# at most ports but not all: in run eighth-pass scan_in[14] still met a flop, and sign-off's
# port_buffers check failed.
proc chain_input {index} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_in\[$index\]]
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst getFirstOutput] getNet]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_in_$index\_buffer"]
  set chain_net [odb::dbNet_create $block "scan_in_$index\_chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $chain_net
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $chain_net
}

proc stitch {index clock chain} {
  set block [ord::get_db_block]
  set previous [chain_input $index]
  foreach flop $chain {
    set pin [$flop findITerm SI]
    lappend ::loose [[$pin getNet] getName]
    $pin disconnect
    $pin connect $previous
    set previous [output_net $flop]
  }
  set pin [[$block findInst scan_out_$index\_buffer] findITerm A]
  lappend ::loose [[$pin getNet] getName]
  $pin disconnect
  $pin connect $previous

  puts $::report "chain $index clock $clock length [llength $chain]"
  foreach flop $chain {
    puts $::report "  [$flop getName]"
  }
}

# 15 chains on clk, cut from one walk
set ::loose {}
set start [[$block findBTerm scan_in\[0\]] getBBox]
set flops [chain_order clk [list [$start xMin] [$start yMin]]]
set total [llength $flops]
for {set index 0} {$index < 15} {incr index} {
  set first [expr {$index * $total / 15}]
  set last [expr {($index + 1) * $total / 15 - 1}]
  stitch $index clk [lrange $flops $first $last]
}

# one chain on ring_clk
set start [[$block findBTerm scan_in\[15\]] getBBox]
set ring_flops [chain_order ring_clk [list [$start xMin] [$start yMin]]]
stitch 15 ring_clk $ring_flops
close $::report

# unloaded nets
# A net that lost its last load is removed with any buffer or inverter that drove only that net,
# such as repair's buffers on the long links of the first stitch. Nets are kept by name, because
# removing one net's buffers can remove another net on the list.
set removed 0
foreach name [lsort -unique $::loose] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    set next NULL
    if {$driver ne "NULL" && [regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      set next [[[$driver getInst] getFirstInput] getNet]
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
}
puts "scan restitch: $total flops on clk in 15 chains, [llength $ring_flops] on ring_clk, $removed unloaded nets removed"

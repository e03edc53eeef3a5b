set block [ord::get_db_block]
set band_height [ord::microns_to_dbu 2.16]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set ::port_buffer BUFx2_ASAP7_75t_R

# Flops are ordered by location: a snake through bands 2.16 um high, east on even bands and
# west on odd ones, from the south end of the chain's strip to its north end.
proc snake {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $keyed {lindex $entry 2}]
}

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

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

proc stitch {index clock chain} {
  upvar report report
  set block [ord::get_db_block]
  set previous [[$block findBTerm scan_in\[$index\]] getNet]
  foreach flop $chain {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $flop]
  }

  # The port's tie-off, and the buffer that synthesis may have put after it, lose their last load.
  set port [$block findBTerm scan_out\[$index\]]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  while {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set driver [[lindex [$tie_net getITerms] 0] getInst]
    set input [$driver getFirstInput]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie_net
    set tie_net $next
  }

  # The port is joined after the flow's port buffering, so it gets a buffer of its own at its pin,
  # as buffer_ports gives every other port. Without it, a chain's end net drove logic and the port.
  set port_net [odb::dbNet_create $block "scan_out_$index\_port"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] "scan_out_$index\_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $port disconnect
  $port connect $port_net
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED

  puts $report "chain $index clock $clock length [llength $chain]"
  foreach flop $chain {
    puts $report "  [$flop getName]"
  }
}

# 15 chains on clk, in strips from west to east
set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [scan_flops clk]]
set total [llength $flops]
for {set index 0} {$index < 15} {incr index} {
  set first [expr {$index * $total / 15}]
  set last [expr {($index + 1) * $total / 15 - 1}]
  stitch $index clk [snake [lrange $flops $first $last] $band_height]
}

# one chain on ring_clk
stitch 15 ring_clk [snake [scan_flops ring_clk] $band_height]

close $report
puts "scan stitch: $total flops on clk in 15 chains, [llength [scan_flops ring_clk]] on ring_clk"

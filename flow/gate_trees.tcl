# clock gate subtrees of clk
# The tree builder gives each gate's net an H-tree that stops at 15 sinks, with buffers at the
# H-tree's points rather than at the registers, and in run fifth-pass a gated branch took 145 to
# 260 ps from the gate to its registers. Here each gate gets two levels of its own: a driver beside
# the gate and a leaf buffer at the centre of each group of nearby registers. A gate whose
# registers need more leaves than one driver serves is cloned, one copy for each region.
set block [ord::get_db_block]
set leaf_sinks $::env(GATE_LEAF_SINKS)
set gate_sinks [expr {$leaf_sinks * $::env(GATE_LEAVES)}]
set leaf_master [[ord::get_db] findMaster $::env(GATE_LEAF_BUFFER)]
set driver_master [[ord::get_db] findMaster $::env(GATE_DRIVER)]
set ::gap_dbu [ord::microns_to_dbu 3.0]

proc pin_point {pin} {
  set box [[$pin getInst] getBBox]
  return [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups of at most limit points, split across the longer side in proportion to the groups on each
# side, at the widest gap near that point, so that a group does not straddle a macro or a channel
proc split_points {points limit} {
  set count [llength $points]
  set parts [expr {($count + $limit - 1) / $limit}]
  if {$parts <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set ideal [expr {max(1, $count * ($parts / 2) / $parts)}]
  set cut $ideal
  set widest 0
  for {set index [expr {max(1, $ideal - $count / 4)}]} {$index <= min($count - 1, $ideal + $count / 4)} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set best $index
    }
  }
  if {$widest > $::gap_dbu} {
    set cut $best
  }
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [split_points [lrange $sorted $cut end] $limit]]
}

proc centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc register_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {[$pin isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set gates {}
foreach pin [[[$block findBTerm clk] getNet] getITerms] {
  if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
    lappend gates [$pin getInst]
  }
}

set index 0
set clones 0
set leaves 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set points [lmap pin [register_pins $output] {pin_point $pin}]
  if {[llength $points] == 0} {
    continue
  }

  set copy 0
  foreach group [split_points $points $gate_sinks] {
    # the first region keeps the gate, each further region gets a clone on the same inputs
    if {$copy == 0} {
      set instance $gate
      set gate_net $output
    } else {
      set instance [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$copy"]
      foreach name {CLK ENA SE} {
        [$instance findITerm $name] connect [[$gate findITerm $name] getNet]
      }
      set gate_net [clock_net "[$gate getName]_gclk$copy"]
      [$instance findITerm GCLK] connect $gate_net
      incr clones
    }
    lassign [centre $group] x y
    place_at $instance $x $y

    set driver [odb::dbInst_create $block $driver_master gatedriver_$index]
    place_at $driver $x $y
    foreach point $group {
      [lindex $point 0] disconnect
    }
    [$driver findITerm A] connect $gate_net
    set driver_net [clock_net gatedriver_net_$index]
    [$driver findITerm Y] connect $driver_net

    foreach cluster [split_points $group $leaf_sinks] {
      set leaf [odb::dbInst_create $block $leaf_master gateleaf_$leaves]
      place_at $leaf {*}[centre $cluster]
      [$leaf findITerm A] connect $driver_net
      set leaf_net [clock_net gateleaf_net_$leaves]
      [$leaf findITerm Y] connect $leaf_net
      foreach point $cluster {
        [lindex $point 0] connect $leaf_net
      }
      incr leaves
    }
    incr copy
    incr index
  }
}
puts "gate trees: [llength $gates] gates on clk, $clones clones, $index drivers, $leaves leaf buffers"

# The tree builder is limited to the root nets and ring_clk's gated nets, so that it leaves the
# gate subtrees above as they are.
set tree_nets [list clk ring_clk]
foreach pin [[[$block findBTerm ring_clk] getNet] getITerms] {
  set inst [$pin getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tree_nets]}"

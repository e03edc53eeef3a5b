# Legalization and detailed routing of a routed database whose changed nets have lost their wires, in rounds.
# The router can leave markers between new routes and the wires that it read, or stop with DRT-1231
# on a pin of an untouched net whose access is now blocked. The wires of the nets named are then
# destroyed and the router runs again, up to the given number of rounds.

proc destroy_wires {block names} {
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# the router's arguments as the flow's own detailed route stage gives them
proc router_arguments {} {
  set arguments {}
  foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
      OR_SEED -or_seed OR_K -or_k} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      lappend arguments $flag $::env($variable)
    }
  }
  return $arguments
}

# Legalization of the changed cells alone: the others are locked around the detailed placement,
# so that only new and resized cells move.
proc legalize_changed {block changed_cells} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  dict for {name inst} $changed_cells {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Every wire but the supply's is destroyed, and the router routes all nets again on their guides,
# the clock tree's included. In run fourth-pass a round that destroyed the signal wires alone, and
# so kept the clock tree's, stopped at 703 markers (shorts and spacing on M2 to M6) from which the
# router's last iterations took no time, as if they lay on shapes that it could not move.
proc destroy_routed_wires {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# The nets whose guides come within reach (um) of a marker's box in a router's report. Routed again
# alone, a marked net keeps its marker where the wires of its neighbours fill the other tracks of its
# guide: in the ECO of run eighth-pass, an M3 spacing marker between net15904 and the top edge of
# the regfile macro filter_bank1.gen_way[1].ram.regfile stayed through two rounds that destroyed
# the wires of net15904 alone, and went in one round once the wires of the 107 nets whose guides
# lie within 1 um of it were destroyed as well.
proc nets_near_markers {block text reach} {
  set margin [ord::microns_to_dbu $reach]
  set boxes {}
  foreach {match x1 y1 x2 y2} [regexp -all -inline \
      {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list [expr {[ord::microns_to_dbu $x1] - $margin}] [expr {[ord::microns_to_dbu $y1] - $margin}] \
      [expr {[ord::microns_to_dbu $x2] + $margin}] [expr {[ord::microns_to_dbu $y2] + $margin}]]
  }
  if {[llength $boxes] != [regexp -all {violation type} $text]} {
    error "nets_near_markers: [llength $boxes] boxes for [regexp -all {violation type} $text] markers"
  }
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set near 0
      foreach area $boxes {
        lassign $area x1 y1 x2 y2
        if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend names [$net getName]
        break
      }
    }
  }
  return $names
}

# prefix names the messages, rounds bounds the router's runs, failed is written when it gives up.
# From round widen on, a round that leaves markers (not one stopped by DRT-1231, which names its
# pin's net) destroys every wire rather than those of the marked nets and of the nets near them: on run third-pass's database, 1,939 changed nets routed among the old wires
# stopped at 2,392 markers in the second round, and their marked nets made 13,569 in the third.
# end_iter, when above 0, ends each run of the router after that many iterations, so that a round
# stuck on a few markers hands them to the next round: in the ECO trial on run third-pass's
# database, the router still had 8 markers after its 39th iteration, two hours in.
# later_end_iter, when above 0, does the same for the rounds after the first alone, which route
# only the nets at and near the markers, so that a round that sticks on one tile ends after a known
# number of iterations and the next round takes its markers with more neighbours.
# growth multiplies the reach of 1 um around a marker by round: the nets near the markers of round
# r are those whose guides lie within growth^(r-1) um, so that a marker that a round leaves in place
# is routed again among a wider set of neighbours.
# When markers or unrouted nets remain after the last round, the database goes to failed and the
# reason to failed's name with .txt, for the stage that called.
proc route_in_rounds {block prefix rounds widen end_iter route_log drc_report failed {later_end_iter 0} {growth 1}} {
  file delete [file rootname $failed].txt
  for {set round 1} {1} {incr round} {
    set iterations [expr {$round > 1 && $later_end_iter > 0 ? $later_end_iter : $end_iter}]
    set limit [expr {$iterations > 0 ? [list -droute_end_iter $iterations] : {}}]
    file delete $drc_report
    set round_log [file rootname $route_log]_$round.log
    utl::teeFileBegin $round_log
    set status [catch {
      detailed_route -output_drc $drc_report -output_maze [file rootname $drc_report].maze.log \
        -verbose 1 {*}[router_arguments] {*}$limit
    } message]
    utl::teeFileEnd

    if {$status != 0} {
      set stream [open $round_log]
      set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
      close $stream
      set names {}
      foreach {line name} $found {
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 $slash-1]]
        set pin [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name $slash+1 end]]}]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
          lappend names [[$pin getNet] getName]
        }
      }
      if {[llength $names] == 0} {
        error "$prefix: detailed route failed: $message"
      }
      set what "DRT-1231 on [llength $names] pins"
    } else {
      set text ""
      if {[file exists $drc_report]} {
        set stream [open $drc_report]
        set text [read $stream]
        close $stream
      }
      set markers [regexp -all {violation type} $text]
      puts "$prefix: round $round left $markers markers"
      if {$markers == 0} {
        break
      }
      set reach [expr {pow($growth, $round - 1)}]
      set names [lsort -unique [concat [lmap {match name} [regexp -all -inline {net:(\S+)} $text] {set name}] \
        [nets_near_markers $block $text $reach]]]
      set what "$markers markers"
      puts "$prefix: round $round, nets within $reach um of its markers: [llength $names]"
    }

    if {$round >= $rounds} {
      orfs_write_db $failed
      give_up $failed "$prefix: $what after $round rounds of detailed route"
    }
    if {$round >= $widen && $status == 0} {
      puts "$prefix: round $round, $what, wires of [destroy_routed_wires $block] nets destroyed"
    } else {
      puts "$prefix: round $round, $what, wires of [destroy_wires $block $names] nets destroyed"
    }
  }
  if {![design_is_routed -verbose]} {
    orfs_write_db $failed
    give_up $failed "$prefix: unrouted nets remain"
  }
}

# the reason beside the failed database, then the error
proc give_up {failed reason} {
  set stream [open [file rootname $failed].txt w]
  puts $stream $reason
  close $stream
  error $reason
}

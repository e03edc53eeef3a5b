# Clock slew at TT after detailed routing
# Sign-off holds every clock pin to 60 ps at TT. Route repair's extraction is read at TT alone, and
# the register clock pins over the limit less the margin get a buffer of their own at their
# centroid, taken off the leaf net whose far end they are. The buffers are listed for the route ECO,
# which inserts them again on the routed database; this session writes no database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_swap.odb 5_1_grt.sdc
set ::clock_tree_built 1
foreach file $::env(FLOW_SDC_FILES) {
  source $file
}
set_propagated_clock [all_clocks]
if {$::env(CORNERS) ne "typ"} {
  error "clock slew: CORNERS is $::env(CORNERS), not typ"
}
estimate_parasitics -placement
read_spef -corner typ $::env(RESULTS_DIR)/5_2_route_drt.spef

set block [ord::get_db_block]
set limit [expr {$::env(ROUTE_ECO_CLOCK_SLEW_PS) - $::env(ROUTE_ECO_CLOCK_SLEW_MARGIN_PS)}]
set clock_pins [get_pins -of_objects [all_registers -cells] -filter "is_clock"]
proc pins_over {clock_pins limit} {
  set over {}
  foreach pin $clock_pins {
    if {[get_property $pin slew_max] > $limit} {
      lappend over $pin
    }
  }
  return $over
}
proc worst_slew {clock_pins} {
  set worst 0.0
  foreach pin $clock_pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
puts [format "clock slew: %d register clock pins, worst %.1f ps at TT, limit less margin %.0f ps" \
  [llength $clock_pins] [worst_slew $clock_pins] $limit]

set edits [open $::env(RESULTS_DIR)/5_2_clock_slew.txt w]
set index 0
for {set round 1} {$round <= 3} {incr round} {
  set groups [dict create]
  set sta_pins [dict create]
  foreach pin [pins_over $clock_pins $limit] {
    set db_pin [sta::sta_to_db_pin $pin]
    dict lappend groups [[$db_pin getNet] getName] $db_pin
    dict lappend sta_pins [[$db_pin getNet] getName] $pin
  }
  if {[dict size $groups] == 0} {
    break
  }
  dict for {net_name db_pins} $groups {
    set sum_x 0
    set sum_y 0
    foreach db_pin $db_pins {
      lassign [[$db_pin getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $db_pins]
    set x [format %.3f [ord::dbu_to_microns [expr {$sum_x / $count}]]]
    set y [format %.3f [ord::dbu_to_microns [expr {$sum_y / $count}]]]
    set names [lmap db_pin $db_pins {concat [[$db_pin getInst] getName]/[[$db_pin getMTerm] getName]}]
    set name clkslew_[incr index]
    set buffer [insert_buffer -buffer_cell $::env(ROUTE_ECO_CLOCK_BUFFER) -load_pins [dict get $sta_pins $net_name] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net]
    foreach db_pin $db_pins {
      if {[[$db_pin getNet] getName] eq $net_name} {
        error "clock slew: [$db_pin getName] is still on $net_name after $buffer"
      }
    }
    puts $edits [list $name $x $y $names]
    puts "clock slew: round $round, $name at ($x, $y) for $count pins of $net_name"
  }
  set clock_pins [get_pins -of_objects [all_registers -cells] -filter "is_clock"]
}
close $edits
set left [llength [pins_over $clock_pins $limit]]
puts [format "clock slew: %d buffers, %d pins over %.0f ps, worst %.1f ps at TT" $index $left $limit \
  [worst_slew $clock_pins]]

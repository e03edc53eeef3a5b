# The port budgets count from the register that sign-off's at_mean_arrival picks. With several
# corners loaded, it picks the register nearest the mean at every corner at once; alone, the one
# nearest the mean at that corner. This reads both choices and their distance from each corner's
# mean, on the database of one stage (REFERENCE_STAGE).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REFERENCE_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# the choice that a session makes when it reads the constraints before any parasitics
set ::clock_tree_built 1
foreach file $::env(TIMING_SDC_FILES) {
  source $file
}
set_propagated_clock [all_clocks]
foreach clock {clk ring_clk} {
  set early($clock) [sta::get_full_name [lindex [at_mean_arrival $clock] end]]
}

if {$stage eq "6_final"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} else {
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -clock M5-M7
  set_routing_layers -signal M2-M7
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
foreach file $::env(TIMING_SDC_FILES) {
  source $file
}
set_propagated_clock [all_clocks]

foreach clock {clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set options [at_mean_arrival $clock]
  set chosen [sta::get_full_name [lindex $options end]]
  set rows {}
  dict for {pin corners} $pins {
    set name [sta::get_full_name $pin]
    set offsets {}
    dict for {corner time} $corners {
      lappend offsets $corner [expr {($time - [dict get $means $corner]) * 1e12}]
    }
    if {$name eq $chosen} {
      puts "REFERENCE $clock all corners: $name [lmap {corner offset} $offsets {format "%s %+.1f ps" $corner $offset}]"
    }
    if {$name eq $early($clock)} {
      puts "REFERENCE $clock chosen without wires: $name [lmap {corner offset} $offsets {format "%s %+.1f ps" $corner $offset}]"
    }
    dict for {corner offset} $offsets {
      if {![dict exists $rows $corner] || abs($offset) < abs([lindex [dict get $rows $corner] 1])} {
        dict set rows $corner [list $name $offset]
      }
    }
  }
  dict for {corner row} $rows {
    puts [format "REFERENCE %s %s alone: %s %+.1f ps, mean %.1f ps" $clock $corner {*}$row [expr {[dict get $means $corner] * 1e12}]]
  }
}

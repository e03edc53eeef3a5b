# Clock insertion delay and skew over every register of each clock, at the one corner loaded, on the
# database of one stage (CLOCK_STAGE, for example 4_cts or 6_final). Registers are also grouped by
# the clock gate above them, or "free" for those on no gate, so that gated and free branches can be
# compared. Sign-off judges skew only at port registers; this covers all of them.
#
# The clock tree's own targets are judged at the slow corner: the mean insertion delay and the skew
# of clk over every register, and the number of hold cells in the database. A target that is missed
# fails the report, unless signoff/pending has a row for its key, which then reads PENDING.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(CLOCK_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

set ::clock_tree_built 1
foreach file $::env(TIMING_SDC_FILES) {
  source $file
}
set_propagated_clock [all_clocks]
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  # The placement estimate read the tree 100 to 150 ps early against global routes, so the tree
  # stage is routed globally as the clock balance routes it.
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -clock M5-M7
  set_routing_layers -signal M2-M7
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# the clock gate above a register's clock pin, walking up through buffers and inverters
proc gate_above {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst getFirstInput]
    if {$input eq "NULL"} {
      return free
    }
    set net [$input getNet]
  }
  return free
}

proc stats {values} {
  set n [llength $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set sorted [lsort -real $values]
  return [list $n [lindex $sorted 0] [expr {$sum / $n}] [lindex $sorted end]]
}

# own targets: key, limit, unit
set ::targets {
  clk_insertion_mean_ss 350.0 ps
  clk_skew_ss           60.0  ps
  hold_cells            3000  cells
}
set ::pending_keys {}
set pending_file $::env(PROJECT_ROOT)/signoff/pending
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*([A-Za-z0-9_]+)\s} $line -> key]} {
      lappend ::pending_keys $key
    }
  }
  close $channel
}
set ::missed 0
proc judge {key value} {
  foreach {name limit unit} $::targets {
    if {$name ne $key} {
      continue
    }
    if {$value <= $limit} {
      set verdict MET
    } elseif {$key in $::pending_keys} {
      set verdict PENDING
    } else {
      set verdict MISSED
      incr ::missed
    }
    puts [format "CLOCK TARGET %-22s %10.1f %s, at most %s: %s" $key $value $unit $limit $verdict]
    return
  }
  error "clock report: no target $key"
}

sta::find_timing_cmd 1
set corner [lindex $::env(CORNERS) 0]
set failed 0
foreach clock {clk ring_clk} {
  set arrivals {}
  set by_gate [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock $clock -cells] -filter "is_clock"] {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
      puts "clock report: [get_full_name $pin] has no clock arrival"
      incr failed
      continue
    }
    set arrival [expr {[$path arrival] * 1e12}]
    lappend arrivals $arrival
    dict lappend by_gate [gate_above [sta::sta_to_db_pin $pin]] $arrival
  }
  if {[llength $arrivals] == 0} {
    puts "clock report: no registers on $clock"
    incr failed
    continue
  }
  lassign [stats $arrivals] n low mean high
  puts [format "CLOCK %s %s %s registers %d insertion min %.1f mean %.1f max %.1f ps skew %.1f ps" \
    $stage $corner $clock $n $low $mean $high [expr {$high - $low}]]
  if {$clock eq "clk" && $corner eq "slow"} {
    judge clk_insertion_mean_ss $mean
    judge clk_skew_ss [expr {$high - $low}]
  }

  # branches by mean arrival against the clock's mean, widest first
  set rows {}
  dict for {gate values} $by_gate {
    lassign [stats $values] gn glow gmean ghigh
    lappend rows [list $gate $gn $glow $gmean $ghigh [expr {$gmean - $mean}]]
  }
  set gated [llength [lsearch -all -inline -not -exact [dict keys $by_gate] free]]
  puts [format "CLOCK %s %s %s branches: %d gates and the free branch" $stage $corner $clock $gated]
  foreach row [lrange [lsort -real -decreasing -command {apply {{a b} {expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)}}}} -index 5 $rows] 0 14] {
    puts [format "  %-60s %5d  min %6.1f mean %6.1f max %6.1f  off mean %+6.1f ps" {*}$row]
  }
  if {[dict exists $by_gate free]} {
    lassign [stats [dict get $by_gate free]] fn flow fmean fhigh
    set gated_values {}
    dict for {gate values} $by_gate {
      if {$gate ne "free"} {
        lappend gated_values {*}$values
      }
    }
    if {[llength $gated_values] > 0} {
      lassign [stats $gated_values] gn glow gmean ghigh
      puts [format "CLOCK %s %s %s free mean %.1f ps (%d), gated mean %.1f ps (%d)" $stage $corner $clock \
        $fmean $fn $gmean $gn]
    }
  }
}
# hold cells: the instances that hold repair names hold*, at every stage
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
puts "CLOCK $stage hold cells $hold_cells"
if {$corner eq "slow"} {
  judge hold_cells $hold_cells
}

if {$failed} {
  puts "CLOCK FAIL: $failed clocks or pins without an arrival"
  exit 1
}
if {$::missed} {
  puts "CLOCK FAIL: $::missed targets missed"
  exit 1
}

# Clock insertion delay and skew over every register of each clock, at the one corner loaded, on the
# database of one stage (CLOCK_STAGE, for example 4_cts or 6_final). Registers are also grouped by
# the clock gate above them, or "free" for those on no gate, so that gated and free branches can be
# compared. Sign-off judges skew only at port registers; this covers all of them.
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
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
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
if {$failed} {
  puts "CLOCK FAIL: $failed clocks or pins without an arrival"
  exit 1
}

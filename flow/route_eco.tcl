# Post-route repair with new and resized cells: clock slew at TT, the port registers' clock skew at
# SS, setup at SS, and hold at SS, TT and FF, on the router's extracted wires. Only the new and
# resized cells are legalized and only their nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_swap.odb 5_1_grt.sdc
source [file join [file dirname [file normalize [info script]]] incremental_route.tcl]
set prefix "route eco"
set block [ord::get_db_block]

# The incremental router starts first: it makes global routes the source of the estimates, which
# then go back to placement, so that the extracted wires count.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# The routed wires keep the extraction of route repair, which ran on the same nets. New nets get
# the placement estimate.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_drt.spef
}

# the flow's constraints with the built tree, loop margins included, read after the extracted
# wires so that the port budgets count from the register nearest the mean arrival on them
set ::clock_tree_built 1
foreach file $::env(FLOW_SDC_FILES) {
  source $file
}
# Setup from scan_en is timed only in the shift mode, at the shift period. Its hold stays timed.
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc report_state {when} {
  global prefix
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      puts [format "%s %-6s %-4s %-5s worst %8.1f ps  total %10.1f ps" $prefix $when $corner $check \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

report_state before

# clock slew at TT
# The buffers that flow/clock_slew.tcl chose on the extraction at TT go in again, with the same
# load pins, places and names.
set stream [open $::env(RESULTS_DIR)/5_2_clock_slew.txt]
set clock_buffers 0
while {[gets $stream line] >= 0} {
  lassign $line name x y names
  set pins {}
  foreach pin_name $names {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      error "$prefix: no single pin $pin_name for $name"
    }
    lappend pins $pin
  }
  insert_buffer -buffer_cell $::env(ROUTE_ECO_CLOCK_BUFFER) -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  incr clock_buffers
}
close $stream
puts "$prefix: $clock_buffers clock buffers for slew at TT"

# port registers of clk within the sign-off's skew window at SS, by delay buffers on early branches;
# clock and scan ports start or end no data path that sign-off times in mode func
source [file join [file dirname [file normalize [info script]]] clock_trim.tcl]
set trim_buffers [trim_clock clk {^(clk|ring_clk|scan_.*)$} $::env(ROUTE_ECO_TRIM_PERCENTILE) \
  [expr {$::env(ROUTE_ECO_TRIM_WINDOW_PS) * 1e-12}] [expr {$::env(ROUTE_ECO_TRIM_DELAY_PS) * 1e-12}] $::env(ROUTE_ECO_TRIM_BUFFER) 4]
puts "$prefix: $trim_buffers clock buffers for the port registers' skew at SS"
report_state trim

# data slew by size and buffers
# Route repair swaps a driver over sign-off's 320 ps to SLVT only, which keeps its outline. In run
# eighth-pass an INVxp67_SL on a 15 um wire kept 341 ps at SS, and only a larger cell mends that.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin $::env(ROUTE_ECO_SLEW_MARGIN) -cap_margin $::env(ROUTE_ECO_SLEW_MARGIN)
puts "$prefix: [sta::max_slew_violation_count] pins over the slew limit after repair"

# nets that repair_design left near their limits on the extracted wires
# In run tenth-pass it left 35 pins over the limit, among them an OAI221xp5 that drove a long wire
# at 505 ps at SS, and sign-off failed slew at 10 pins.
set slew_find_pct $::env(ROUTE_ECO_SLEW_FIND_PCT)
set slew_new_pct $::env(ROUTE_ECO_SLEW_NEW_PCT)
set slew_fix_pct $::env(ROUTE_ECO_SLEW_FIX_PCT)
set slew_near_um $::env(ROUTE_ECO_SLEW_NEAR_UM)
set slew_banned {}
set slew_prefix route_eco_slew
source [file join [file dirname [file normalize [info script]]] slew_buffers.tcl]
puts "$prefix: [sta::max_slew_violation_count] pins over the slew limit after the buffers"
report_state slew

# setup at SS by size and buffers, then hold at every corner without new setup misses
repair_timing -setup -setup_margin $::env(ROUTE_ECO_SETUP_MARGIN) -sequence "sizeup,buffer" \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
report_state setup
repair_timing -hold -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN)
report_state hold

# changed cells and their nets
set changed_cells [dict create]
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    dict set changed_cells $name $inst
    incr new_cells
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed_cells $name $inst
  }
}
# cells at the detailed route's markers on M1
# A marker on M1 lies between cell pins and the router's access to them, which come with the cells'
# places: in run ninth-pass the detailed route ended its 50 iterations at one M1 spacing marker
# between the Y pins of MAJIxp5 _78851_ and NAND5xp2 _78844_, which abut, where the access via on
# one pin came 17 nm from the other pin. One cell at each such marker is legalized again with a site
# of padding on either side, and its nets are routed again with the changed nets.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_report]} {
  error "$prefix: no report $drc_report of the detailed route"
}
set stream [open $drc_report]
set drc_text [read $stream]
close $stream
set parts [lrange [split [string map {"violation type:" "\x01"} $drc_text] "\x01"] 1 end]
set padded [dict create]
foreach part $parts {
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $part -> x1 y1 x2 y2 layer]} {
    error "$prefix: marker without a box in $drc_report: $part"
  }
  if {$layer ne "M1"} {
    continue
  }
  set reach [ord::microns_to_dbu 0.05]
  set x1 [expr {[ord::microns_to_dbu $x1] - $reach}]
  set y1 [expr {[ord::microns_to_dbu $y1] - $reach}]
  set x2 [expr {[ord::microns_to_dbu $x2] + $reach}]
  set y2 [expr {[ord::microns_to_dbu $y2] + $reach}]
  set cells {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $part] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$prefix: marker net $name not in the design"
    }
    foreach pin [$net getITerms] {
      set box [$pin getBBox]
      set inst [$pin getInst]
      if {![[$inst getMaster] isBlock] && [$box xMax] >= $x1 && [$box xMin] <= $x2 &&
          [$box yMax] >= $y1 && [$box yMin] <= $y2} {
        lappend cells [$inst getName]
      }
    }
  }
  set cells [lsort -unique $cells]
  if {[llength $cells] == 0} {
    error "$prefix: no cell pin at the M1 marker: $part"
  }
  if {[llength [lmap name $cells {expr {[dict exists $padded $name] ? $name : [continue]}}]] == 0} {
    dict set padded [lindex $cells 0] [$block findInst [lindex $cells 0]]
  }
}
set resized [expr {[dict size $changed_cells] - $new_cells}]
dict for {name inst} $padded {
  set cell [sta::find_instance $name]
  if {$cell eq "NULL" || $cell eq ""} {
    error "$prefix: no timing instance for $name"
  }
  set_placement_padding -instances $cell -left 1 -right 1
  dict set changed_cells $name $inst
}
puts "$prefix: [llength $parts] markers of the detailed route, [dict size $padded] cells at markers on M1 padded"

set changed_nets [dict create]
dict for {name inst} $changed_cells {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
puts "$prefix: $new_cells new cells, $resized resized, [dict size $padded] padded,\
  [dict size $changed_nets] nets to route again"

# legalization of the new and resized cells alone
legalize_changed $block $changed_cells

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/route_eco_congestion.rpt
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# With ROUTE_ECO_SCOPE = all, every wire but the supply's is destroyed before the first round and
# the router routes the whole design again on its guides. Changed nets routed among the old wires
# did not converge in run route-eco-trial (1,939 nets stopped at 2,392 markers), and in run
# fourth-pass 117 of them stopped twice with DRT-1231 on untouched pins next to new cells.
if {$::env(ROUTE_ECO_SCOPE) eq "all"} {
  puts "$prefix: wires of [destroy_routed_wires $block] nets destroyed, guides kept"
} elseif {$::env(ROUTE_ECO_SCOPE) ne "changed"} {
  error "$prefix: ROUTE_ECO_SCOPE is $::env(ROUTE_ECO_SCOPE), not all or changed"
}
route_in_rounds $block $prefix $::env(ROUTE_ECO_ROUNDS) $::env(ROUTE_ECO_WIDEN) \
  $::env(ROUTE_ECO_END_ITER) $::env(LOG_DIR)/5_2_route_eco_drt.log \
  $::env(REPORTS_DIR)/route_eco_drc.rpt $::env(RESULTS_DIR)/5_2_route_eco-failed.odb

# the list of changes, for the run's record
set changes [open $::env(RESULTS_DIR)/5_2_route_eco.txt w]
dict for {name inst} $changed_cells {
  puts $changes [list $name [expr {[dict exists $masters $name] ? [dict get $masters $name] : "new"}] \
    [[$inst getMaster] getName]]
}
close $changes

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

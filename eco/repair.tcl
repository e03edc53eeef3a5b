source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SWAP_ODB)
source $::env(LAYER_PARASITICS_FILE)

# parasitics
# Every net keeps the frozen wires extracted with the updated rules, since the swaps moved no wire.
# The placement estimate is made first, so that the nets that repair changes are estimated again
# with the updated layer RC instead of falling back to a wire load model.
estimate_parasitics -placement
# With ECO_CLOCK_SPEF, the clock nets take their parasitics from that extraction instead: the
# route stage after this one routes them again on the frozen design's guides.
set spef $::env(ECO_SPEF)
if {[info exists ::env(ECO_CLOCK_SPEF)] && $::env(ECO_CLOCK_SPEF) ne ""} {
  set names [file rootname $::env(ECO_REPAIR_ODB)]_clock_nets.txt
  set stream [open $names w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      puts $stream [$net getName]
    }
  }
  close $stream
  set spef [file rootname $::env(ECO_REPAIR_ODB)].spef
  puts [exec python3 $::env(ECO_DIR)/clock_spef.py $::env(ECO_SPEF) $::env(ECO_CLOCK_SPEF) $names $spef]
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# constraints with the built tree
# The constraints are read after the parasitics, so that the port budgets count from the register
# that sign-off picks (eco/vt_fix.tcl gives the figures).
set ::clock_tree_built 1
foreach file $::env(TIMING_SDC_FILES) {
  source $file
}
# Setup from scan_en is timed only in the shift mode, at the shift period. Its hold stays timed.
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

set_dont_use $::env(DONT_USE_CELLS)

proc report_state {when} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      puts [format "eco repair %-6s %-4s %-5s worst %8.1f ps  total %10.1f ps" $when $corner $check \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
  puts [format "eco repair %-6s slew %d pins, capacitance %d pins" $when \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_state before

# slew and capacitance, then setup by threshold voltage, size and buffers, then hold
# The wire length limit splits the long nets whose far loads miss the slew limit on the extracted
# wires while the resizer's own estimate, which allows 165 um, still passes them.
set masters_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
# nets near their slew and capacitance limits on the extracted wires
set slew_find_pct $::env(ECO_SLEW_FIND_MARGIN_PCT)
set slew_new_pct $::env(ECO_SLEW_NEW_MARGIN_PCT)
set slew_fix_pct $::env(ECO_SLEW_FIX_MARGIN_PCT)
set slew_near_um $::env(ECO_SLEW_NEAR_UM)
set stream [open $::env(ECO_BANNED)]
set slew_banned [split [string trim [read $stream]]]
close $stream
set slew_prefix [file tail [file rootname $::env(ECO_REPAIR_ODB)]]_slew

# With ECO_ROUTED_REPAIR the session repairs a routed ECO on its own extraction: the slew and
# capacitance misses by the step below, then setup at SS by threshold voltage, size and buffers to
# ECO_ROUTED_SETUP_MARGIN, and hold, and it counts the cells that it added or changed. In run
# tenth-pass's ECO the second repair left +10.8 ps on its estimate of the wires, and on the second
# route's extraction setup read -40.5 ps, of which the threshold-voltage pass mended 18.1 ps: a
# path from log_ready through a BUFx10 with 72 loads and an O2A1O1Ixp5, whose SLVT flavour is
# banned, needs a buffer or a larger cell, which that pass may not give.
if {[info exists ::env(ECO_ROUTED_REPAIR)]} {
  source $::env(ECO_FLOW_DIR)/slew_buffers.tcl
  report_state slew
  repair_timing -setup -setup_margin $::env(ECO_ROUTED_SETUP_MARGIN) -sequence "vt_swap,sizeup,buffer" \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  report_state setup
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  report_state hold
  set changes 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      incr changes
    }
  }
  puts "eco repair: $changes cells added or changed"
  report_checks -path_delay max -group_path_count 3 -format end -digits 1
  set stream [open [file rootname $::env(ECO_REPAIR_ODB)].txt w]
  puts $stream "changes $changes"
  close $stream
  orfs_write_db $::env(ECO_REPAIR_ODB)
  exit
}
repair_design -max_wire_length $::env(ECO_MAX_WIRE_UM) -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN)
report_state design
source $::env(ECO_FLOW_DIR)/slew_buffers.tcl
report_state slew
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "vt_swap,sizeup,buffer" \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
report_state setup
# Hold repair may not spend setup slack: with -allow_setup_violations, run third-pass's ECO trial
# ended at -109.7 ps of setup at SS after hold repair. A last setup pass takes what is left.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_state hold
repair_timing -setup -setup_margin 0 -sequence "vt_swap,sizeup" -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal
report_state final

report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1

orfs_write_db $::env(ECO_REPAIR_ODB)

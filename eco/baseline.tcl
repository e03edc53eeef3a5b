source [file join [file dirname [info script]] units.tcl]
set kit $::env(ECO_KIT)
set corner $::env(ECO_CORNER)
set label "$::env(ECO_LABEL) $corner"
source $::env(ECO_PLATFORM)/liberty_suppressions.tcl

# one corner a session, as at sign-off
# The updated kit holds the platform's files under their own names, so its list serves both.
set files [lsort [glob -directory $kit/lib asap7sc7p5t_*_${corner}_*]]
if {[llength $files] != 15} {
  error "baseline: [llength $files] $corner libraries in $kit/lib, 15 expected"
}
foreach file $files {
  read_liberty $::env(ECO_LIB_DIR)/[file tail $file]
}
foreach file $::env(ECO_MACRO_LIBS) {
  read_liberty $file
}
read_db $::env(ECO_ODB)

# constraints with the built tree
set ::clock_tree_built 1
foreach file $::env(ECO_SDC_FILES) {
  source $file
}
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

# slack, and failing endpoints by unit
set block [ord::get_db_block]
set units [design_units $block]
# The path ends are read before any other timing command, which can free them.
foreach {check side} {setup max hold min} {
  set by_unit [dict create]
  set failing 0
  foreach path_end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set unit [name_unit [get_full_name [[$path_end vertex] pin]] $units]
    dict incr by_unit [expr {$unit eq "" ? "top" : $unit}]
    incr failing
  }
  puts [format "baseline %-12s %-5s worst %8.1f ps  total %10.1f ps  endpoints %d" $label $check \
    [expr {[sta::worst_slack_cmd $side] * 1e12}] [expr {[sta::total_negative_slack_cmd $side] * 1e12}] $failing]
  if {[dict size $by_unit] > 0} {
    puts "baseline $label: failing $check endpoints by unit: $by_unit"
  }
}
puts "baseline $label: worst setup endpoints"
report_checks -path_delay max -group_path_count 3 -format end -digits 1
puts "baseline $label: worst hold endpoints"
report_checks -path_delay min -group_path_count 3 -format end -digits 1

# small XOR and XNOR cells by the registers and nets they feed: the filter's F2 compares and
# merge into F3 (and the early set and key compares), and the coalescer's hit compares
set groups [dict create loop {} coalescer {}]
foreach inst [$block getInsts] {
  if {![regexp {^X(N)?OR2xp5_} [[$inst getMaster] getName]]} {
    continue
  }
  set names [nearest_names $inst $units]
  if {[lsearch -regexp $names {^filter_bank[01]\.(f3_|f2_same_|base_next)}] >= 0} {
    dict lappend groups loop [$inst getName]
  } elseif {[lsearch -regexp $names {^coalescer\..*\.(new_target|e3_hit_q)}] >= 0} {
    dict lappend groups coalescer [$inst getName]
  }
}

# Slack is taken from paths, not from pin properties. A path launched by clk carries the state of
# the clk to ring_clk set_max_delay up to its endpoint, and the required time stored at its pins can
# then read late (by 38 ps at one coalescer compare of run second-pass).
dict for {group cells} $groups {
  if {[llength $cells] == 0} {
    error "baseline: no small XOR or XNOR cell in the $group group"
  }
  set pins [get_pins -of_objects [get_cells $cells] -filter "direction == output"]
  set worst [tcl::mathfunc::min {*}[lmap path_end [find_timing_paths -path_delay max -through $pins \
    -group_path_count 1] {expr {[$path_end slack] * 1e12}}]]
  set slacks [lmap path_end [find_timing_paths -path_delay max -through $pins -slack_max 40 \
    -group_path_count 100000 -endpoint_path_count 1] {expr {[$path_end slack] * 1e12}}]
  puts [format "baseline %-12s xor %-9s cells %4d  worst %8.1f ps  endpoints under 40 ps %4d  under 0 %4d" \
    $label $group [llength $cells] $worst [llength $slacks] \
    [llength [lmap slack $slacks {if {$slack < 0} {set slack} else continue}]]]
  puts "baseline $label: worst setup paths through the $group cells"
  report_checks -path_delay max -through $pins -group_path_count 3 -format summary -digits 1
}

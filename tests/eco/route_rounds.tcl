# route_in_rounds (flow/incremental_route.tcl) with the router and the database stood in for: every
# run of the router leaves one marker, so each call runs to its last round. Checked: the iteration
# limit of each round, the reach around the markers by round, the reason written beside the failed
# database, and that the defaults keep every round alike at a reach of 1 um.
# tclsh tests/eco/route_rounds.tcl, from the repository's root; prints PASS or FAIL and exits 1 on a FAIL.
namespace eval utl { proc teeFileBegin {file} {} ; proc teeFileEnd {} {} }
namespace eval ord { proc microns_to_dbu {um} { return [expr {round($um * 1000)}] } }
proc orfs_write_db {file} {}
proc design_is_routed {args} { return 1 }
proc block {method args} { return [expr {$method eq "findNet" ? "NULL" : {}}] }
proc detailed_route {args} {
  lappend ::limits [expr {[set at [lsearch $args -droute_end_iter]] >= 0 ? [lindex $args $at+1] : "none"}]
  set stream [open [lindex $args [lsearch $args -output_drc]+1] w]
  puts $stream "violation type: Short\n  srcs: net:n1 net:n2\n  bbox = (1.0, 2.0) - (1.5, 2.5) on Layer M3"
  close $stream
}
source flow/incremental_route.tcl
# the test's own nets_near_markers stands in for the one just sourced
proc nets_near_markers {block text reach} {
  lappend ::reaches $reach
  return {}
}

set dir [file join [pwd] build tests_eco]
file mkdir $dir
set failures 0
proc expect {what got want} {
  if {$got eq $want} {
    puts "PASS $what: $got"
  } else {
    puts "FAIL $what: $got, wanted $want"
    incr ::failures
  }
}

foreach {name arguments want_limits want_reaches reason} {
  eco {0 30 2} {none 30 30 30} {1.0 2.0 4.0 8.0} "eco: 1 markers after 4 rounds of detailed route"
  limited {5 0 1} {5 5 5 5} {1.0 1.0 1.0 1.0} "limited: 1 markers after 4 rounds of detailed route"
  defaults {0} {none none none none} {1.0 1.0 1.0 1.0} "defaults: 1 markers after 4 rounds of detailed route"
} {
  set ::limits {}
  set ::reaches {}
  set failed $dir/$name-failed.odb
  catch {route_in_rounds block $name 4 4 {*}[lrange $arguments 0 0] $dir/$name.log $dir/${name}_drc.rpt $failed \
    {*}[lrange $arguments 1 end]} message
  expect "$name: error" $message $reason
  expect "$name: iteration limits by round" $::limits $want_limits
  expect "$name: reach by round (um)" $::reaches $want_reaches
  set stream [open [file rootname $failed].txt]
  expect "$name: reason beside the failed database" [string trim [read $stream]] $reason
  close $stream
}
exit [expr {$failures > 0}]

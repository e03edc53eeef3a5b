# clock wire parasitics
# The platform's clock wire estimate is 51 ohm/um, while the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

# macro clock pins
# Every macro clock pin is taken off its net before the tree is built and hung on the register tree
# afterwards, because the tree builder would otherwise give the macros a subtree of their own.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] eq "CLOCK" && [$pin getNet] ne "NULL"} {
      lappend ::macro_clock_pins $pin
      $pin disconnect
    }
  }
}
puts "cts setup: [llength $::macro_clock_pins] macro clock pins held back from the tree"

source $::env(PROJECT_ROOT)/flow/gate_trees.tcl

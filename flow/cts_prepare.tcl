# Clock tree preparation

source $::env(FLOW_SCRIPTS)/padding.tcl

source $::env(FLOW_SCRIPTS)/guard_legalizer.tcl

# Take the SRAM clock pins off the net, so that the tree builder does not give
# the macros a tree of their own. cts_finish.tcl hangs them on the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "SRAM [$inst getName] has no clock"
  }
  lappend ::sram_clock_pins [list $pin [$net getName]]
  $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"

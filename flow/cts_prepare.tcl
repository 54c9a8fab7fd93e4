# Clock tree preparation

source $::env(FLOW_SCRIPTS)/padding.tcl

# Clear the macro row before every legalization of this step. The tree builder
# puts some buffers of the gated bank output trees on the macros, out of the
# detailed placer's reach, and the step legalizes before any later hook runs.
if {[info commands detailed_placement_unguarded] eq ""} {
  rename detailed_placement detailed_placement_unguarded
  proc detailed_placement {args} {
    source $::env(FLOW_SCRIPTS)/clear_keepouts.tcl
    detailed_placement_unguarded {*}$args
  }
}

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

# Deliberate test bug: an SRAM left off the clock tree

# Take the clock pin of one grid bank off its net, as if the clock tree hook had
# not hung it back on the register tree
read_db $::env(CLOCK_ODB)
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks $inst
  }
}
if {![llength $banks]} {
  error "sram_clock_open: no grid bank in $::env(CLOCK_ODB)"
}
set bank [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks] 0]
[$bank findITerm clk] disconnect
puts "sram_clock_open: clock pin of [$bank getName] disconnected"
write_db $::env(FAULT_ODB)

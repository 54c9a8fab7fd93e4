# Deliberate test bug: a port register clocked late

# Put three buffers in front of the clock pin of one tile-port register, as if
# the tree had left it at the end of a long branch
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
  if {[string match {u_grid_banks.arrival_word*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend registers $inst
  }
}
if {![llength $registers]} {
  error "port_clock_late: no tile-port register in $::env(CLOCK_ODB)"
}
set register [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] 0]
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Chain the buffers from the register's leaf net to its clock pin
$clock_pin disconnect
lassign [$register getLocation] x y
for {set index 0} {$index < 3} {incr index} {
  set buffer [odb::dbInst_create $block $master port_clock_late_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block port_clock_late_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "port_clock_late: clock pin of [$register getName] behind three BUFx2_ASAP7_75t_R"
write_db $::env(FAULT_ODB)

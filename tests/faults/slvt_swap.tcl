# Deliberate test bug: a placed design with too many SLVT cells

# Swaps every RVT cell that has an SLVT twin to SLVT in a copy of the placed
# database, so that place_figures must report the SLVT share as over its limit.
read_db $::env(RESULTS_DIR)/3_place.odb
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} {
    continue
  }
  set master [[ord::get_db] findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "slvt_swap: swapped $swapped cells"
write_db $::env(FAULT_ODB)

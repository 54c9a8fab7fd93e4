# Floorplan check on a flipped grid bank

# Flip one grid bank so that its pins face away from its channel, then run
# the floorplan check on that copy. The check must fail on the orientation.
set design $::env(RESULTS_DIR)/3_3_place_gp.odb
set flipped $::env(RESULTS_DIR)/check_flipped.odb
puts "Reading $design"
read_db $design

# Flip bank 1 about its vertical axis
set bank ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_bank\\?\[1\\?\]} [$inst getName]]} {
    set bank $inst
  }
}
if {$bank eq ""} {
  puts "FAIL: grid bank 1 not found"
  exit 1
}
set box [$bank getBBox]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation [$box xMin] [$box yMin]
$bank setPlacementStatus FIRM
puts "Flipped [$bank getName] to [$bank getOrient]"
write_db $flipped

# Run the check on the copy and expect it to fail on this bank
set ::env(CHECK_ODB) $flipped
set status [catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(PROJECT_DIR)/scripts/check_floorplan.tcl} output]
file delete $flipped
set caught [regexp {FAIL: u_grid_banks\S*g_bank\\?\[1\\?\]\S* is R0} $output]
puts [join [lsearch -all -inline [split $output "\n"] {FAIL:*}] "\n"]
if {$status && $caught} {
  puts "check_floorplan_flipped: the check failed on the flipped bank, as it must"
  exit 0
}
puts "FAIL: the floorplan check did not catch the flipped bank"
exit 1

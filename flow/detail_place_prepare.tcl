# Before detailed placement

source $::env(FLOW_SCRIPTS)/padding.tcl
source $::env(FLOW_SCRIPTS)/clear_keepouts.tcl

# Remove the partial blockages at the channel mouths. Global placement has
# kept them half empty, and the detailed placer would treat them as full.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed} {
  puts "Partial blockages removed at the channel mouths: $removed"
}

# Core outline from the synthesized area

set db [ord::get_db]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

source $::env(FLOW_SCRIPTS)/common.tcl
set synchronizers [read_synchronizers $::env(RESULTS_DIR)/synchronizers.txt]

proc master_area {master microns} {
  expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}
}

# Add up cells and macros, counting each flop as its scan twin
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master $microns]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> drive suffix]
      && ![in_synchronizer [$inst getName] $synchronizers]} {
    set master [$db findMaster SDFHx${drive}_$suffix]
  }
  set cell_area [expr {$cell_area + [master_area $master $microns]}]
}

# Find the placement site
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $microns}]
set row_height [expr {double([$site getHeight]) / $microns}]

# Size the core at the target utilization and aspect ratio
set utilization $::env(OUTLINE_UTILIZATION)
set aspect $::env(OUTLINE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set height [expr {round($width / $aspect / $row_height) * $row_height}]

# Check that the macro row and the west column fit. The trig table stands
# under the range column, or in the row east of it where TRIG_TABLE_IN_ROW is set.
set trig_in_row [expr {[info exists ::env(TRIG_TABLE_IN_ROW)] && $::env(TRIG_TABLE_IN_ROW)}]
set bank [$db findMaster fakeram_256x128]
set buffer [$db findMaster fakeram_256x64]
set bank_width [expr {double([$bank getWidth]) / $microns}]
set buffer_width [expr {double([$buffer getWidth]) / $microns}]
set column_height [expr {($trig_in_row ? 2.0 : 3.0) * [$buffer getHeight] / $microns}]
set channels [expr {5 * $::env(CHANNEL_WIDTH)}]
if {[info exists ::env(WEST_CHANNEL_WIDTH)]} {
  set channels [expr {$::env(WEST_CHANNEL_WIDTH) + 4 * $::env(CHANNEL_WIDTH)}]
}
set row_width [expr {($trig_in_row ? 2 : 1) * $buffer_width + 8 * $bank_width + $channels}]
# The macro placement shares all the width beyond the macros among the pin
# channels, so the row fits when each channel gets at least its floor
if {$width < $row_width} {
  error "core width [format %.2f $width] um is narrower than the macro row of [format %.2f $row_width] um with its pin channels at their floor"
}
if {$height < $column_height + 20.0} {
  error "core height [format %.2f $height] um leaves no logic band under the west macro column"
}

# Hand the outline to the floorplan step
set margin $::env(OUTLINE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f%% utilization, aspect %.3f)" \
  $cell_area $macro_area $width $height \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] [expr {$width / $height}]]

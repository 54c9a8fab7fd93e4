# Macro placement and pin channels

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Find the macros by master and instance name
set banks {}
set range_buffers {}
set trig_table {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128" && [regexp {u_grid_banks.*g_bank\\?\[(\d+)\\?\]} $name -> index]} {
    dict set banks $index $inst
  } elseif {$master eq "fakeram_256x64" && [string match *u_range_buffer* $name]} {
    lappend range_buffers $inst
  } elseif {$master eq "fakeram_256x64" && [string match *u_trig* $name]} {
    lappend trig_table $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name ($master) has no place in the floorplan"
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "expected grid banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}
if {[llength $range_buffers] != 2 || [llength $trig_table] != 1} {
  error "expected two range buffers and one trig table, found [llength $range_buffers] and [llength $trig_table]"
}
set range_buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $range_buffers]

# Core edges and macro sizes
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set bank_master [[dict get $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set buffer_master [[lindex $range_buffers 0] getMaster]
set buffer_width [microns [$buffer_master getWidth]]
set buffer_height [microns [$buffer_master getHeight]]

# Leave a strip of rows along the north edge for the load-port registers,
# which then stand between their pins and the macros instead of across them
set row_top [expr {[microns [$core yMax]] - $::env(NORTH_STRIP)}]

# The trig table stands under the range column, or in the row east of it
# with its pins facing the range column's across the west channel
set trig_in_row [expr {[info exists ::env(TRIG_TABLE_IN_ROW)] && $::env(TRIG_TABLE_IN_ROW)}]

# Share the width that the macros leave among the five pin channels, which
# carry the read data down to the band and hold the SRAM input buffers at
# their mouths. No pocket is then left beside the last bank. WEST_CHANNEL_WIDTH
# sets the west channel alone, and the four bank channels share the rest.
set spare [expr {$core_right - $core_left - ($trig_in_row ? 2 : 1) * $buffer_width - 8 * $bank_width}]
if {[info exists ::env(WEST_CHANNEL_WIDTH)]} {
  set west_channel $::env(WEST_CHANNEL_WIDTH)
  set channel [expr {floor(100.0 * ($spare - $west_channel) / 4.0) / 100.0}]
  puts [format "West pin channel: %.2f um" $west_channel]
} else {
  set channel [expr {floor(100.0 * $spare / 5.0) / 100.0}]
  set west_channel $channel
}
if {$channel < $::env(CHANNEL_WIDTH)} {
  error [format "pin channels of %.2f um are narrower than %.2f um" $channel $::env(CHANNEL_WIDTH)]
}
puts [format "Pin channels: %.2f um each" $channel]

# Place a macro, then move it down by whole M4 tracks if the snap to the pin
# tracks lifted it past the top of the macro row
proc place {inst x y orientation} {
  global row_top
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set over [expr {[[$inst getBBox] yMax] - round($row_top * [[ord::get_db_block] getDbUnitsPerMicron])}]
  if {$over > 0} {
    set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
    set drop [expr {(($over + $pitch - 1) / $pitch) * $pitch}]
    lassign [$inst getOrigin] origin_x origin_y
    $inst setPlacementStatus PLACED
    $inst setOrigin $origin_x [expr {$origin_y - $drop}]
  }
  $inst setPlacementStatus FIRM
}

# Place the range buffers as one column in the north-west corner, pins east.
# Each macro's top pin lies 0.048 um under its edge, so a wire on it meets the
# obstruction of an abutting macro above; the column leaves a gap between its
# macros for that pin's wire.
set gap $::env(MACRO_COLUMN_GAP)
set y $row_top
foreach inst $range_buffers {
  place $inst $core_left [expr {$y - $buffer_height}] R180
  set y [expr {[microns [[$inst getBBox] yMin]] - $gap}]
}

# Place the trig table under the range column, pins east, or flush under the
# north strip across the west channel, pins west
if {$trig_in_row} {
  place $trig_table [expr {$core_left + $buffer_width + $west_channel}] [expr {$row_top - $buffer_height}] MX
  set x [microns [[$trig_table getBBox] xMax]]
} else {
  place $trig_table $core_left [expr {$y - $buffer_height}] R180
  set x [expr {$core_left + $buffer_width + $west_channel}]
}

# Place the grid banks as facing pairs, each pair around one pin channel
set row_bottom [expr {$row_top - $bank_height}]
for {set pair 0} {$pair < 4} {incr pair} {
  place [dict get $banks [expr {2 * $pair}]] $x $row_bottom R180
  place [dict get $banks [expr {2 * $pair + 1}]] [expr {$x + $bank_width + $channel}] $row_bottom MX
  set x [expr {$x + 2 * $bank_width + $channel}]
}

# Block placement in each pin channel, between the macro edges as placed
set walls [list [lindex $range_buffers 1] [dict get $banks 0]]
if {$trig_in_row} {
  set walls [list [lindex $range_buffers 1] $trig_table]
}
for {set pair 0} {$pair < 4} {incr pair} {
  lappend walls [dict get $banks [expr {2 * $pair}]] [dict get $banks [expr {2 * $pair + 1}]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set mouths {}
foreach {west east} $walls {
  set left [[$west getBBox] xMax]
  set right [[$east getBBox] xMin]

  # Start the blockage on a row edge, so that it takes no slice of a row below
  set bottom [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}]
  set above_core [expr {$bottom - [$core yMin]}]
  set bottom [expr {[$core yMin] + (($above_core + $row_height - 1) / $row_height) * $row_height}]
  # End it on the first row edge above the macros' row halo, since the rows
  # that the halo leaves over the channel would be too short for taps
  set top [expr {max([[$west getBBox] yMax], [[$east getBBox] yMax])}]
  set top [expr {$top + round($::env(MACRO_ROWS_HALO_Y) * $microns)}]
  set above_core [expr {$top - [$core yMin]}]
  set top [expr {[$core yMin] + (($above_core + $row_height - 1) / $row_height) * $row_height}]
  odb::dbBlockage_create $block $left $bottom $right $top
  lappend mouths [list $left $right $bottom $top]
  puts [format "Pin channel %.3f to %.3f um wide %.3f um" [microns $left] [microns $right] [microns [expr {$right - $left}]]]
}

# Remove the rows inside the channels, so that no tap or endcap lands there
foreach mouth $mouths {
  lassign $mouth left right bottom top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orientation [$row getOrient]
    set row_left [$box xMin]
    set row_right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $row_left) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_left $y $orientation HORIZONTAL $west_sites $site_width
    }
    set east_start [expr {$row_left + (($right - $row_left + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($row_right - $east_start) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orientation HORIZONTAL $east_sites $site_width
    }
  }
}

# Keep half the area below each channel mouth free of logic during global
# placement, as room for the SRAM hold buffers
set reach [expr {round(10.0 * $microns)}]
foreach mouth $mouths {
  lassign $mouth left right bottom top
  set blockage [odb::dbBlockage_create $block [expr {$left - $reach}] [expr {$bottom - $reach}] \
    [expr {$right + $reach}] $bottom]
  $blockage setMaxDensity 50.0
}

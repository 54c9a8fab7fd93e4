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
set core_top [microns [$core yMax]]
set channel $::env(CHANNEL_WIDTH)
set bank_master [[dict get $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set buffer_master [[lindex $range_buffers 0] getMaster]
set buffer_width [microns [$buffer_master getWidth]]
set buffer_height [microns [$buffer_master getHeight]]

# Place a macro, then move it down by whole M4 tracks if the snap to the pin
# tracks lifted it past the core's top edge
proc place {inst x y orientation} {
  set block [ord::get_db_block]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set over [expr {[[$inst getBBox] yMax] - [[$block getCoreArea] yMax]}]
  if {$over > 0} {
    set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
    set drop [expr {(($over + $pitch - 1) / $pitch) * $pitch}]
    lassign [$inst getOrigin] origin_x origin_y
    $inst setPlacementStatus PLACED
    $inst setOrigin $origin_x [expr {$origin_y - $drop}]
  }
  $inst setPlacementStatus FIRM
}

# Place the range buffers as one column in the north-west corner, pins east
set y $core_top
foreach inst $range_buffers {
  place $inst $core_left [expr {$y - $buffer_height}] R180
  set y [microns [[$inst getBBox] yMin]]
}

# Place the trig table under the range column, pins east
place $trig_table $core_left [expr {$y - $buffer_height}] R180

# Place the grid banks as facing pairs, each pair around one pin channel
set x [expr {$core_left + $buffer_width + $channel}]
set row_bottom [expr {$core_top - $bank_height}]
for {set pair 0} {$pair < 4} {incr pair} {
  place [dict get $banks [expr {2 * $pair}]] $x $row_bottom R180
  place [dict get $banks [expr {2 * $pair + 1}]] [expr {$x + $bank_width + $channel}] $row_bottom MX
  set x [expr {$x + 2 * $bank_width + $channel}]
}

# Block placement in each pin channel, between the macro edges as placed
set walls [list [lindex $range_buffers 1] [dict get $banks 0]]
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
  set top [$core yMax]
  odb::dbBlockage_create $block $left $bottom $right $top
  lappend mouths [list $left $right $bottom]
  puts [format "Pin channel %.3f to %.3f um wide %.3f um" [microns $left] [microns $right] [microns [expr {$right - $left}]]]
}

# Remove the rows inside the channels, so that no tap or endcap lands there
foreach mouth $mouths {
  lassign $mouth left right bottom
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $bottom || [$box xMax] <= $left || [$box xMin] >= $right} {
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
  lassign $mouth left right bottom
  set blockage [odb::dbBlockage_create $block [expr {$left - $reach}] [expr {$bottom - $reach}] \
    [expr {$right + $reach}] $bottom]
  $blockage setMaxDensity 50.0
}

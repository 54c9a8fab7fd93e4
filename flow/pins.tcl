# Pin placement by edge

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    error "no port matches $args"
  }
  return $names
}

proc span {insts} {
  set low 1e30
  set high -1e30
  foreach inst $insts {
    set low [expr {min($low, [microns [[$inst getBBox] xMin]])}]
    set high [expr {max($high, [microns [[$inst getBBox] xMax]])}]
  }
  format "%.3f-%.3f" $low $high
}

# Find the placed macros
set range_buffers {}
set banks {}
set trig ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *u_range_buffer* $name] && [[$inst getMaster] isBlock]} {
    lappend range_buffers $inst
  } elseif {[string match *g_bank* $name] && [[$inst getMaster] isBlock]} {
    lappend banks $inst
  } elseif {[string match *u_trig* $name] && [[$inst getMaster] isBlock]} {
    set trig $inst
  }
}
if {$trig eq "" || [llength $range_buffers] != 2 || [llength $banks] != 8} {
  error "macros are missing, so the pin regions cannot be set"
}

set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]

# Find the bottom of the west column: the trig table where it stands under
# the range column, else the lower range buffer
set column_bottom 1e30
foreach inst [concat $range_buffers $trig] {
  if {[[$inst getBBox] xMin] == [$core xMin]} {
    set column_bottom [expr {min($column_bottom, [microns [[$inst getBBox] yMin]])}]
  }
}

# West edge under the west column: score low, clock and reset in the middle, pose high
set west_top [expr {$column_bottom - 2.0}]
set west_height [expr {$west_top - $core_bottom}]
set score_top [expr {$core_bottom + 0.4 * $west_height}]
set clock_top [expr {$core_bottom + 0.5 * $west_height}]
set_io_pin_constraint -pin_names [ports score_*] -region [format "left:%.3f-%.3f" $core_bottom $score_top]
set_io_pin_constraint -pin_names [ports clk rst_n] -region [format "left:%.3f-%.3f" $score_top $clock_top]
set_io_pin_constraint -pin_names [ports pose_*] -region [format "left:%.3f-%.3f" $clock_top $west_top]

# North edge: range load over the range column, tile load over the grid banks
set_io_pin_constraint -pin_names [ports range_*] -region "top:[span $range_buffers]"
set_io_pin_constraint -pin_names [ports tile_*] -region "top:[span $banks]"

# South edge: ring in the centre, each core scan chain's pair of ports in its
# own stretch from west to east, to match the stripes that the chains are
# stitched from
set centre [expr {($core_left + $core_right) / 2.0}]
set quarter [expr {($core_right - $core_left) / 4.0}]
set chains $::env(SCAN_CHAINS_CORE)
set_io_pin_constraint -pin_names [ports ring_* "scan_in\\\[$chains\\\]" "scan_out\\\[$chains\\\]"] \
  -region [format "bottom:%.3f-%.3f" [expr {$centre - $quarter}] [expr {$centre + $quarter}]]
set stretch [expr {($core_right - $core_left) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set left [expr {$core_left + $chain * $stretch}]
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    -region [format "bottom:%.3f-%.3f" $left [expr {$left + $stretch}]]
}
set_io_pin_constraint -pin_names [ports scan_en test_mode] -region [format "bottom:%.3f-%.3f" $core_left $core_right]

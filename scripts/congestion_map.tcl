# Routing congestion map

set design $::env(CONGESTION_ODB)
puts "congestion_map: reading $design"
read_db $design
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Find the global router's tile grid
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "congestion_map: FAIL $design holds no global routing data (no tile grid)"
  exit 1
}
set die [$block getDieArea]
set x_edges [concat [$grid getGridX] [$die xMax]]
set y_edges [concat [$grid getGridY] [$die yMax]]
set columns [expr {[llength $x_edges] - 1}]
set rows [expr {[llength $y_edges] - 1}]
puts [format "congestion_map: %d x %d tiles of %.2f um" $columns $rows \
  [expr {double([lindex $x_edges 1] - [lindex $x_edges 0]) / $dbu}]]

# Collect the signal routing layers
set layers {}
set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $bottom && $level <= $top} {
    set name [$layer getName]
    lappend layers $name
    set layer_object($name) $layer
    set direction($name) [string tolower [$layer getDirection]]
    set capacity($name) 0.0
    set usage($name) 0.0
  }
}

# The router books a layer that a macro obstructs over its whole outline as
# fully used. Leave those tiles out, or every macro would read 100%.
set blocked_tiles 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set outline [$inst getBBox]
  set inside_columns {}
  for {set x 0} {$x < $columns} {incr x} {
    if {[lindex $x_edges $x] >= [$outline xMin] && [lindex $x_edges $x+1] <= [$outline xMax]} {
      lappend inside_columns $x
    }
  }
  set inside_rows {}
  for {set y 0} {$y < $rows} {incr y} {
    if {[lindex $y_edges $y] >= [$outline yMin] && [lindex $y_edges $y+1] <= [$outline yMax]} {
      lappend inside_rows $y
    }
  }
  foreach box [$master getObstructions] {
    set name [[$box getTechLayer] getName]
    if {$name ni $layers || [$box xMin] > 0 || [$box yMin] > 0
        || [$box xMax] < [$master getWidth] || [$box yMax] < [$master getHeight]} {
      continue
    }
    foreach x $inside_columns {
      foreach y $inside_rows {
        set blocked($name,$x,$y) 1
        incr blocked_tiles
      }
    }
  }
}
puts "congestion_map: $blocked_tiles layer tiles obstructed by macros left out"

# Read usage over capacity per layer and tile, keeping the worst of each tile
set picture $::env(CONGESTION_PNG)
set stem [file rootname $picture]
set tiles_file ${stem}_tiles.txt
set tiles [open $tiles_file w]
puts $tiles "xgrid [lmap edge $x_edges {expr {double($edge) / $dbu}}]"
puts $tiles "ygrid [lmap edge $y_edges {expr {double($edge) / $dbu}}]"
puts $tiles "layers all [join $layers { }]"
foreach group {horizontal vertical} {
  puts $tiles "layers $group [lmap name $layers {expr {$direction($name) eq $group ? $name : [continue]}}]"
}

set counted 0
set above_80 0
set full 0
set above_100 0
set worst_ratio -1.0
for {set y 0} {$y < $rows} {incr y} {
  set row_all {}
  set row_horizontal {}
  set row_vertical {}
  for {set x 0} {$x < $columns} {incr x} {
    set tile_worst(all) 0.0
    set tile_worst(horizontal) 0.0
    set tile_worst(vertical) 0.0
    foreach name $layers {
      if {[info exists blocked($name,$x,$y)]} {
        continue
      }
      set tile_capacity [$grid getCapacity $layer_object($name) $x $y]
      if {$tile_capacity <= 0} {
        continue
      }
      set tile_usage [$grid getUsage $layer_object($name) $x $y]
      set capacity($name) [expr {$capacity($name) + $tile_capacity}]
      set usage($name) [expr {$usage($name) + $tile_usage}]
      set ratio [expr {double($tile_usage) / $tile_capacity}]
      foreach group [list all $direction($name)] {
        if {$ratio > $tile_worst($group)} {
          set tile_worst($group) $ratio
        }
      }
      if {$ratio > $worst_ratio} {
        set worst_ratio $ratio
        set worst [list $name $x $y $tile_usage $tile_capacity]
      }
    }
    incr counted
    if {$tile_worst(all) > 0.8} {
      incr above_80
    }
    if {$tile_worst(all) >= 1.0} {
      incr full
    }
    if {$tile_worst(all) > 1.0} {
      incr above_100
    }
    lappend row_all [format %.3f $tile_worst(all)]
    lappend row_horizontal [format %.3f $tile_worst(horizontal)]
    lappend row_vertical [format %.3f $tile_worst(vertical)]
  }
  puts $tiles "row all $y $row_all"
  puts $tiles "row horizontal $y $row_horizontal"
  puts $tiles "row vertical $y $row_vertical"
}

# Mark the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set outline [$inst getBBox]
    puts $tiles "macro [lmap edge [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]] \
      {expr {double($edge) / $dbu}}]"
  }
}
close $tiles

# A map with no usage at all comes from a database that was never routed
set total_usage 0.0
set total_capacity 0.0
foreach name $layers {
  set total_usage [expr {$total_usage + $usage($name)}]
  set total_capacity [expr {$total_capacity + $capacity($name)}]
}
if {$total_capacity <= 0 || $total_usage <= 0} {
  puts "congestion_map: FAIL $design holds no global routing data (usage $total_usage, capacity $total_capacity)"
  exit 1
}

# Write the summary
set summary {}
lappend summary "Global routing congestion of $design"
lappend summary "Usage and capacity are the router's own tile figures, so usage includes its layer derating and partial blockages."
lappend summary [format "%-6s %-10s %8s %12s %12s %8s" Layer Direction Derating Capacity Usage "Usage %"]
foreach name $layers {
  lappend summary [format "%-6s %-10s %7.0f%% %12.0f %12.0f %7.1f%%" $name $direction($name) \
    [expr {100.0 * [$layer_object($name) getLayerAdjustment]}] $capacity($name) $usage($name) \
    [expr {100.0 * $usage($name) / $capacity($name)}]]
}
lappend summary [format "Tiles %d, above 80%% %d (%.2f%%), at 100%% or more %d (%.2f%%), above 100%% %d (%.2f%%)" \
  $counted $above_80 [expr {100.0 * $above_80 / $counted}] $full [expr {100.0 * $full / $counted}] \
  $above_100 [expr {100.0 * $above_100 / $counted}]]
lassign $worst worst_layer worst_x worst_y worst_usage worst_capacity
lappend summary [format "Worst tile %.1f%% (%g of %g) on %s at tile %d, %d, from %.2f, %.2f to %.2f, %.2f um" \
  [expr {100.0 * $worst_ratio}] $worst_usage $worst_capacity $worst_layer $worst_x $worst_y \
  [expr {double([lindex $x_edges $worst_x]) / $dbu}] [expr {double([lindex $y_edges $worst_y]) / $dbu}] \
  [expr {double([lindex $x_edges $worst_x+1]) / $dbu}] [expr {double([lindex $y_edges $worst_y+1]) / $dbu}]]
set report [open ${stem}.txt w]
foreach line $summary {
  puts "congestion_map: $line"
  puts $report $line
}
close $report

# Draw the pictures
set renderer $::env(PROJECT_DIR)/scripts/congestion_png.py
if {[catch {exec $::env(PYTHON_EXE) $renderer $tiles_file $picture ${stem}_hv.png 2>@1} message]} {
  puts $message
  puts "congestion_map: FAIL the picture could not be drawn"
  exit 1
}
puts $message
puts "congestion_map: summary in ${stem}.txt"

# Pin channel usage at global route

# Usage: openroad -exit scripts/channel_usage.tcl with CHANNEL_ODB naming a
# globally routed database and CHANNEL_REPORT the summary to write.
set design $::env(CHANNEL_ODB)
puts "channel_usage: reading $design"
read_db $design
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Find the global router's tiles and routes
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "channel_usage: FAIL $design holds no global routing data (no tile grid)"
  exit 1
}
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
if {!$guided} {
  puts "channel_usage: FAIL $design holds no route guides"
  exit 1
}
set die [$block getDieArea]
set x_edges [concat [$grid getGridX] [$die xMax]]
set y_edges [concat [$grid getGridY] [$die yMax]]

# Collect the vertical signal layers
set vertical {}
foreach name {M3 M5 M7} {
  lappend vertical [$tech findLayer $name]
}

# Find the macros of the north row: the span of those whose top lies within
# 10 um of the highest top, and every macro that reaches into that span
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set top [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]]
set bottom $top
foreach inst $macros {
  if {[[$inst getBBox] yMax] > $top - round(10 * $dbu)} {
    set bottom [expr {min($bottom, [[$inst getBBox] yMin])}]
  }
}
set row {}
foreach inst $macros {
  if {[[$inst getBBox] yMax] > $bottom} {
    lappend row [list [[$inst getBBox] xMin] $inst]
  }
}

# Return the x edge on which a macro's read data pins lie
proc pin_edge {inst} {
  foreach iterm [$inst getITerms] {
    if {[string match rd_out* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set outline [$inst getBBox]
      if {abs([$box xMin] - [$outline xMin]) < abs([$box xMax] - [$outline xMax])} {
        return [$outline xMin]
      }
      return [$outline xMax]
    }
  }
  error "[$inst getName] has no read data pin"
}

# Find the channels: gaps of at least 1 um between row macros, with the macros
# whose pins face each gap
set edges {}
foreach entry $row {
  set inst [lindex $entry 1]
  dict lappend edges [[$inst getBBox] xMin] $inst
  dict lappend edges [[$inst getBBox] xMax] $inst
}
set xs [lsort -integer -unique [dict keys $edges]]
set channels {}
for {set index 0} {$index < [llength $xs] - 1} {incr index} {
  set left [lindex $xs $index]
  set right [lindex $xs $index+1]
  if {$right - $left < $dbu} {
    continue
  }
  set covered 0
  foreach entry $row {
    set box [[lindex $entry 1] getBBox]
    if {[$box xMin] <= $left && [$box xMax] >= $right} {
      set covered 1
    }
  }
  if {$covered} {
    continue
  }
  set facing {}
  foreach inst [concat [dict get $edges $left] [dict get $edges $right]] {
    if {[pin_edge $inst] in [list $left $right] && $inst ni $facing} {
      lappend facing $inst
    }
  }
  # Take the mouth where the higher of the two walls ends
  set west_bottom 1e12
  set east_bottom 1e12
  foreach entry $row {
    set box [[lindex $entry 1] getBBox]
    if {[$box xMax] == $left} {
      set west_bottom [expr {min($west_bottom, [$box yMin])}]
    } elseif {[$box xMin] == $right} {
      set east_bottom [expr {min($east_bottom, [$box yMin])}]
    }
  }
  lappend channels [list $left $right $facing [expr {int(max($west_bottom, $east_bottom))}]]
}
puts "channel_usage: [llength $channels] channels in the north row"

# Return the tile index range that lies within low and high
proc tiles_within {edges low high} {
  set first -1
  set last -1
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    if {[lindex $edges $index] >= $low && [lindex $edges $index+1] <= $high} {
      if {$first < 0} {
        set first $index
      }
      set last $index
    }
  }
  list $first $last
}

# Return the tile row that holds y
proc tile_row {edges y} {
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    if {[lindex $edges $index] <= $y && $y < [lindex $edges $index+1]} {
      return $index
    }
  }
  return -1
}

# Set two cuts across each channel: at its mouth and under its lowest read
# data pin, both 0.6 um inside
set cuts {}
set return_nets {}
foreach channel $channels {
  lassign $channel left right facing mouth
  set lowest 1e12
  set name {}
  foreach inst $facing {
    lappend name [regsub {^.*?(g_bank\\?\[\d+\\?\]|u_sram\d|u_trig).*$} [$inst getName] {\1}]
    foreach iterm [$inst getITerms] {
      if {[string match rd_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        if {[[$iterm getBBox] yMin] > $mouth} {
          set lowest [expr {min($lowest, [[$iterm getBBox] yMin])}]
        }
        dict set return_nets [[$iterm getNet] getId] [list $left $right]
      }
    }
  }
  set name [string map {\\ ""} [join $name /]]
  lappend cuts [list $name $left $right mouth [expr {$mouth + round(0.6 * $dbu)}] $facing]
  lappend cuts [list $name $left $right reads [expr {int($lowest) - round(0.6 * $dbu)}] $facing]
}

# Count every vertical guide that crosses a cut, by cut, region and kind of net
set counts {}
foreach net [$block getNets] {
  set return [dict exists $return_nets [$net getId]]
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni {M3 M5 M7}} {
      continue
    }
    set box [$guide getBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach cut $cuts {
      lassign $cut name left right kind y
      if {[$box yMin] >= $y || [$box yMax] <= $y} {
        continue
      }
      if {$centre >= $left && $centre < $right} {
        dict incr counts $name,$kind,channel,all
        if {$return && [dict get $return_nets [$net getId]] eq [list $left $right]} {
          dict incr counts $name,$kind,channel,return
          dict incr counts $name,$kind,channel,$layer
        }
      } elseif {$return && [dict get $return_nets [$net getId]] eq [list $left $right]} {
        dict incr counts $name,$kind,elsewhere,return
      }
    }
  }
}
proc count {key} {
  upvar counts counts
  expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}

set lines {}
lappend lines "Pin channel usage at global route of $design"
lappend lines "Each cut runs across a channel 0.6 um above its mouth (mouth) or under its lowest read data pin (reads)."
lappend lines "Capacity is the router's own tile capacity on M3, M5 and M7 across the channel. Nets counts the route"
lappend lines "guides on those layers that cross the cut in the channel; return nets are those on the read data"
lappend lines "pins that face the channel, and their crossings outside it run over the macros."
lappend lines [format "%-22s %6s %-6s %8s %6s %6s %12s %8s %9s %10s" Channel Width Cut Capacity Nets Return \
  "M3/M5/M7" Outside "Use %" "Width 90%"]
foreach cut $cuts {
  lassign $cut name left right kind y facing
  lassign [tiles_within $x_edges $left $right] first last
  set tile [tile_row $y_edges $y]
  set capacity 0
  foreach layer $vertical {
    for {set x $first} {$x <= $last} {incr x} {
      set capacity [expr {$capacity + [$grid getCapacity $layer $x $tile]}]
    }
  }
  set span [um [expr {[lindex $x_edges $last+1] - [lindex $x_edges $first]}]]
  set nets [count $name,$kind,channel,all]
  set usage [expr {100.0 * $nets / $capacity}]
  set need [expr {$nets / (0.9 * $capacity / $span)}]
  lappend lines [format "%-22s %6.2f %-6s %8.0f %6d %6d %12s %8d %8.1f%% %7.2f um" $name [um [expr {$right - $left}]] \
    $kind $capacity $nets [count $name,$kind,channel,return] \
    [join [lmap layer {M3 M5 M7} {count $name,$kind,channel,$layer}] /] [count $name,$kind,elsewhere,return] \
    $usage $need]
}

set report [open $::env(CHANNEL_REPORT) w]
foreach line $lines {
  puts "channel_usage: $line"
  puts $report $line
}
close $report
puts "channel_usage: summary in $::env(CHANNEL_REPORT)"

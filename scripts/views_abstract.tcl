# Abstract and netlists of the routed block

# Run in the flow's environment from make views, with VIEW_ODB, VIEW_DIR and
# VIEW_WORK set.
puts "views_abstract: reading $::env(VIEW_ODB)"
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# Write the tool's abstract
# write_abstract_lef -bloat_occupied_layers blocks each used layer only over
# the bounding box of the block's shapes, which stops at the last M9 strap
# short of the east edge, and lays that box over the pins as well. Its
# routing layers are replaced below and its other layers are kept.
file mkdir $::env(VIEW_WORK)
set tool_lef $::env(VIEW_WORK)/rce_tool.lef
write_abstract_lef -bloat_occupied_layers $tool_lef
set file [open $tool_lef]
set lines [split [read $file] "\n"]
close $file

# Split off the obstructions of the routing layers
set tech [ord::get_db_tech]
set head {}
set kept {}
set tail {}
set section head
set routing 0
set top 0
foreach line $lines {
  if {$section eq "head"} {
    lappend head $line
    if {[string trim $line] eq "OBS"} {
      set section obstruction
    }
  } elseif {$section eq "obstruction" && [string trim $line] eq "END"} {
    lappend tail $line
    set section tail
  } elseif {$section eq "obstruction"} {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> name]} {
      set layer [$tech findLayer $name]
      set routing [expr {[$layer getType] eq "ROUTING"}]
      if {$routing} {
        set top [expr {max($top, [$layer getRoutingLevel])}]
      }
    }
    if {!$routing} {
      lappend kept $line
    }
  } else {
    lappend tail $line
  }
}
if {$section ne "tail" || $top == 0} {
  error "no routing layer obstruction found in $tool_lef"
}

# Find the routing layers up to the top used one
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top} {
    lappend layers $layer
  }
}

# Check that the wide metal keeps away from the outline
# The obstructions are written with the minimum width as their design rule
# width, so a router spaces its wires from them as from a minimum-width wire.
# That holds because every signal wire is of minimum width and the wide
# metal, the supply grid and the SRAMs, lies farther inside the outline than
# the largest wide-metal spacing.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set widest 0
foreach layer $layers {
  if {[$layer hasV55SpacingRules]} {
    set widest [expr {max($widest, [$layer findV55Spacing [$die dx] [$die dx]])}]
  }
}
set boxes {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    foreach layer $layers {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
        error "[$net getName] is routed wider than the minimum on [$layer getName]"
      }
    }
  }
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set nearest [$die dx]
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  set nearest [expr {min($nearest, $x1 - [$die xMin], $y1 - [$die yMin], [$die xMax] - $x2, [$die yMax] - $y2)}]
}
if {$nearest < $widest} {
  error "wide metal [expr {double($nearest) / $dbu}] um from the outline, within the wide-metal spacing of [expr {double($widest) / $dbu}] um"
}
puts [format "views_abstract: grid and SRAMs at least %.3f um inside the outline, largest wide-metal spacing %.3f um" \
  [expr {double($nearest) / $dbu}] [expr {double($widest) / $dbu}]]

# Block every routing layer over the die except at the pins
# Each pin shape is cut out with the spacing that the layer's rules give a
# minimum-width wire, so that a wire of the top can reach the pin along its
# track.
set obstructions {}
foreach layer $layers {
  set width [$layer getWidth]
  set clearance [$layer getSpacing]
  if {[$layer hasV55SpacingRules]} {
    set clearance [expr {max($clearance, [$layer findV55Spacing $width 0])}]
  }
  set shapes [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set cuts 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        set hole [odb::newSetFromRect [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
          [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
        set shapes [odb::subtractSet $shapes $hole]
        incr cuts
      }
    }
  }
  set rects [odb::getRectangles $shapes]
  lappend obstructions [format "    LAYER %s DESIGNRULEWIDTH %.3f ;" [$layer getName] [expr {double($width) / $dbu}]]
  set area 0.0
  set bounds {}
  foreach rect $rects {
    set corners [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    lappend obstructions "      RECT [join [lmap value $corners {format %.3f [expr {double($value) / $dbu}]}] " "] ;"
    set area [expr {$area + double([$rect dx]) * [$rect dy] / $dbu / $dbu}]
    if {![llength $bounds]} {
      set bounds $corners
    } else {
      lassign $bounds x1 y1 x2 y2
      set bounds [list [expr {min($x1, [$rect xMin])}] [expr {min($y1, [$rect yMin])}] \
        [expr {max($x2, [$rect xMax])}] [expr {max($y2, [$rect yMax])}]]
    }
  }
  puts [format "views_abstract: %s obstructed within %s in %d %s, %.3f um2, %d pin shapes cut out with %.3f um around" \
    [$layer getName] [join [lmap value $bounds {format %.3f [expr {double($value) / $dbu}]}] " "] \
    [llength $rects] [expr {[llength $rects] == 1 ? "rectangle" : "rectangles"}] $area $cuts [expr {double($clearance) / $dbu}]]
}

# Write the abstract
set file [open $::env(VIEW_DIR)/rce.lef w]
puts -nonewline $file [join [concat $head $kept $obstructions $tail] "\n"]
close $file
puts "views_abstract: wrote $::env(VIEW_DIR)/rce.lef"

# Find the physical-only masters: fill, decap, tap and endcap
set physical {}
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST
      ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
      || [string match DECAP* $name]} {
    if {$name ni $physical} {
      lappend physical $name
    }
    dict incr counts $name
  }
}
dict for {name count} $counts {
  puts "views_abstract: physical-only $name, $count instances"
}

# Write the netlists, without and with physical-only cells
write_verilog -remove_cells $physical $::env(VIEW_DIR)/rce.v
write_verilog -include_pwr_gnd $::env(VIEW_DIR)/rce_phys.v
puts "views_abstract: wrote rce.v (no physical-only cells) and rce_phys.v (all cells, with supplies)"

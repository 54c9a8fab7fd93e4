# LEF abstract against the routed database

# Run with CHECK_ODB naming the database and CHECK_LEF the abstract. Every
# port must be a LEF pin with its direction and use, on the edge that the
# specification gives it and at the database's own pin shape. Every routing
# layer of the block must be obstructed over the whole outline except at the
# pins of that layer and their clearance.
puts "check_views_lef: $::env(CHECK_LEF) against $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "check_views_lef: FAIL $text"
}

# Read the abstract's size, pins and obstructions
set file [open $::env(CHECK_LEF)]
set pin ""
set macro ""
set size {}
set origin {0 0}
set pins [dict create]
set obstructing 0
set obstructions [dict create]
set rule_widths [dict create]
foreach line [split [read $file] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  if {$obstructing} {
    if {$keyword eq "END"} {
      set obstructing 0
    } elseif {$keyword eq "LAYER"} {
      set layer [lindex $words 1]
      if {[lindex $words 2] eq "DESIGNRULEWIDTH"} {
        dict set rule_widths $layer [lindex $words 3]
      }
    } elseif {$keyword eq "RECT"} {
      dict lappend obstructions $layer [lrange $words 1 4]
    }
  } elseif {$keyword eq "OBS"} {
    set obstructing 1
  } elseif {$keyword eq "MACRO"} {
    set macro [lindex $words 1]
  } elseif {$keyword eq "SIZE" && $pin eq ""} {
    set size [list [lindex $words 1] [lindex $words 3]]
  } elseif {$keyword eq "ORIGIN" && $pin eq ""} {
    set origin [lrange $words 1 2]
  } elseif {$keyword eq "PIN"} {
    set pin [lindex $words 1]
    dict set pins $pin {direction "" use SIGNAL rects {}}
  } elseif {$pin ne "" && $keyword eq "END" && [lindex $words 1] eq $pin} {
    set pin ""
  } elseif {$pin ne "" && $keyword eq "DIRECTION"} {
    dict set pins $pin direction [lindex $words 1]
  } elseif {$pin ne "" && $keyword eq "USE"} {
    dict set pins $pin use [lindex $words 1]
  } elseif {$pin ne "" && $keyword eq "LAYER"} {
    set layer [lindex $words 1]
  } elseif {$pin ne "" && $keyword eq "RECT"} {
    dict with pins $pin {
      lappend rects [list $layer {*}[lrange $words 1 4]]
    }
  }
}
close $file
puts "check_views_lef: macro $macro, size [join $size " x "] um, [dict size $pins] pins"

# Compare the outline
if {$macro ne [$block getName]} {
  fail "the abstract describes $macro, not [$block getName]"
}
set width [format %.3f [expr {double([$die dx]) / $dbu}]]
set height [format %.3f [expr {double([$die dy]) / $dbu}]]
if {[llength $size] != 2 || abs([lindex $size 0] - $width) > 0.001 || abs([lindex $size 1] - $height) > 0.001} {
  fail "size $size against the die's $width x $height um"
}
if {[lindex $origin 0] != 0 || [lindex $origin 1] != 0} {
  fail "origin $origin, where the pins are read from 0 0"
}

# Return the specification's edge for a signal port
proc specified_edge {name} {
  if {[regexp {^(pose_|score_|clk$|rst_n$)} $name]} {
    return west
  } elseif {[regexp {^(range_|tile_)} $name]} {
    return north
  } elseif {[regexp {^(ring_|scan_|test_mode$)} $name]} {
    return south
  }
  return ""
}

# Compare every port
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    fail "port $name is missing from the LEF"
    continue
  }
  incr checked
  set entry [dict get $pins $name]
  set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]]
  if {[dict get $entry direction] ne $direction} {
    fail "$name is [dict get $entry direction] in the LEF and $direction in the database"
  }
  set kind [$bterm getSigType]
  if {$kind in {POWER GROUND}} {
    if {[dict get $entry use] ne $kind} {
      fail "$name has USE [dict get $entry use] in the LEF, the database says $kind"
    }
    if {![llength [dict get $entry rects]]} {
      fail "supply pin $name has no shape in the LEF"
    }
    continue
  }

  # Compare the signal pin's shape and edge
  set rects [dict get $entry rects]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set expected [list [[$box getTechLayer] getName] \
    {*}[lmap value [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
      [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]] {format %.3f [expr {double($value) / $dbu}]}]]
  if {[llength $rects] != 1} {
    fail "$name has [llength $rects] shapes in the LEF, the database one"
    continue
  }
  lassign [lindex $rects 0] layer x1 y1 x2 y2
  set actual [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {format %.3f $value}]]
  if {$actual ne $expected} {
    fail "$name is at $actual in the LEF and $expected in the database"
  }
  if {$x1 <= 0.0} {
    set edge west
  } elseif {$y2 >= $height} {
    set edge north
  } elseif {$y1 <= 0.0} {
    set edge south
  } elseif {$x2 >= $width} {
    set edge east
  } else {
    set edge none
  }
  set wanted [specified_edge $name]
  if {$edge ne $wanted} {
    fail "$name is on the $edge edge of the LEF, the specification puts it on the [expr {$wanted eq "" ? "no" : $wanted}] edge"
  }
}

# Find pins that the database lacks
dict for {name entry} $pins {
  if {[$block findBTerm $name] eq "NULL"} {
    fail "LEF pin $name is no port of the database"
  }
}

# Return a rectangle in um as a polygon set in database units
proc rect_set {x1 y1 x2 y2 {margin 0}} {
  set corners [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $::dbu)}}]
  lassign $corners x1 y1 x2 y2
  odb::newSetFromRect [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}

# Find the routing layers up to the highest one with a pin
set tech [ord::get_db_tech]
set top 0
dict for {name entry} $pins {
  foreach rect [dict get $entry rects] {
    set layer [$tech findLayer [lindex $rect 0]]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      set top [expr {max($top, [$layer getRoutingLevel])}]
    }
  }
}
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $top} {
    lappend routing $layer
  }
}
if {[llength $routing] < 7} {
  fail "the pins reach only [llength $routing] routing layers, so M1 to M7 cannot all be judged"
}

# Compare each layer's obstruction with the outline
# A part of the outline that is neither obstructed nor near a pin of the layer
# is open to the top's router. An obstruction closer to a pin than the spacing
# that the layer's rules give the obstruction's width leaves the pin
# unreachable. Without a DESIGNRULEWIDTH a router takes the obstruction for
# wide metal.
set outline [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set judged {}
foreach layer $routing {
  set name [$layer getName]
  set width [$die dx]
  if {[dict exists $rule_widths $name]} {
    set width [expr {round([dict get $rule_widths $name] * $dbu)}]
  }
  set clearance [$layer getSpacing]
  if {[$layer hasV55SpacingRules]} {
    set clearance [expr {max($clearance, [$layer findV55Spacing $width 0])}]
  }
  set covered [odb::newSetFromRect 0 0 0 0]
  set rects [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  foreach rect $rects {
    set covered [odb::orSet $covered [rect_set {*}$rect]]
  }
  set open [odb::subtractSet $outline $covered]
  set blocked {}
  set count 0
  dict for {pin entry} $pins {
    foreach shape [dict get $entry rects] {
      if {[lindex $shape 0] ne $name} {
        continue
      }
      incr count
      set keepout [rect_set {*}[lrange $shape 1 4] $clearance]
      set open [odb::subtractSet $open $keepout]
      if {[llength [odb::getRectangles [odb::andSet $covered $keepout]]]} {
        lappend blocked $pin
      }
    }
  }
  set area 0.0
  set bounds {}
  set pieces [odb::getRectangles $open]
  foreach piece $pieces {
    set area [expr {$area + double([$piece dx]) * [$piece dy] / $dbu / $dbu}]
    set corners [list [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]
    if {![llength $bounds]} {
      set bounds $corners
    }
    lassign $bounds x1 y1 x2 y2
    set bounds [list [expr {min($x1, [$piece xMin])}] [expr {min($y1, [$piece yMin])}] \
      [expr {max($x2, [$piece xMax])}] [expr {max($y2, [$piece yMax])}]]
  }
  set extent [join [lmap value $bounds {format %.3f [expr {double($value) / $dbu}]}] " "]
  if {[llength $pieces]} {
    fail [format "%s leaves %.3f um2 of the outline unobstructed outside its pins, within %s in %d %s" \
      $name $area $extent [llength $pieces] [expr {[llength $pieces] == 1 ? "rectangle" : "rectangles"}]]
  }
  if {[llength $blocked]} {
    fail [format "%s obstruction reaches within %.3f um of %d of its %d pin shapes, first %s" \
      $name [expr {double($clearance) / $dbu}] [llength $blocked] $count [lindex $blocked 0]]
  }
  if {![llength $pieces] && ![llength $blocked]} {
    puts [format "check_views_lef: %s obstructed over the outline in %d %s, %d pin shapes open with %.3f um around" \
      $name [llength $rects] [expr {[llength $rects] == 1 ? "rectangle" : "rectangles"}] $count [expr {double($clearance) / $dbu}]]
    lappend judged $name
  }
}

if {[llength $failures]} {
  puts "check_views_lef: FAIL, mismatches: [llength $failures], in $checked ports and [llength $routing] routing layers"
  exit 1
}
puts "check_views_lef: PASS, $checked ports with direction, use, shape and edge, [join $judged " "] obstructed outside the pins"

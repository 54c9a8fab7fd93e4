# Floorplan and scan check

source $::env(FLOW_SCRIPTS)/common.tcl

# Targets of the specification, for the base block or for the derivative
# that the flow names in DERIVATIVE
set derivative base
if {[info exists ::env(DERIVATIVE)]} {
  set derivative $::env(DERIVATIVE)
}
if {$derivative eq "base"} {
  set target_utilization 0.56
  set target_aspect 1.4
  set channel_width 10.0
  set trig_in_row 0
} elseif {$derivative eq "compact"} {
  set utilization_range {0.63 0.65}
  set aspect_range {1.2 1.6}
  set die_limit 34000.0
  set channel_width 10.0
  set west_channel_width 6.0
  set trig_in_row [expr {[info exists ::env(TRIG_TABLE_IN_ROW)] && $::env(TRIG_TABLE_IN_ROW)}]
} else {
  puts "check_floorplan: FAIL no targets for the derivative $derivative"
  exit 1
}
set north_strip 5.4
set strip_rows 8
set top_signal_layer M7
set full_adder_padding 18
set half_adder_padding 6
set core_chains 15
set ring_chains 1
set chain_balance 0.10

set results $::env(RESULTS_DIR)
set design $results/3_3_place_gp.odb
if {[info exists ::env(CHECK_ODB)]} {
  set design $::env(CHECK_ODB)
}
set failures 0
set checks 0

proc check {condition message} {
  upvar #0 failures failures checks checks
  incr checks
  if {$condition} {
    puts "pass: $message"
  } else {
    incr failures
    puts "FAIL: $message"
  }
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc near {a b {tolerance 0.1}} {
  expr {abs($a - $b) <= $tolerance}
}

puts "Reading $design"
read_db $design
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Cells in channels and adder padding are judged only once the cells stand on rows
set row_origins {}
foreach row [$block getRows] {
  dict set row_origins [[$row getBBox] yMin] 1
}
set legalized 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $row_origins [[$inst getBBox] yMin]]} {
    set legalized 0
    break
  }
}
puts "Placement is [expr {$legalized ? "legalized" : "global only"}]"

# Outline
puts "== outline"
set width [um [$core dx]]
set height [um [$core dy]]
if {$derivative eq "base"} {
  check [near [expr {$width / $height}] $target_aspect 0.01] \
    [format "core %.3f x %.3f um, aspect %.3f (target %.1f)" $width $height [expr {$width / $height}] $target_aspect]
  check [expr {$::env(OUTLINE_UTILIZATION) == $target_utilization && $::env(OUTLINE_ASPECT) == $target_aspect}] \
    "outline settings $::env(OUTLINE_UTILIZATION) and $::env(OUTLINE_ASPECT)"
} else {
  # Judge the derivative's outline by its limits and its own settings
  lassign $aspect_range aspect_low aspect_high
  lassign $utilization_range utilization_low utilization_high
  set aspect [expr {$width / $height}]
  check [expr {$aspect >= $aspect_low && $aspect <= $aspect_high && [near $aspect $::env(OUTLINE_ASPECT) 0.01]}] \
    [format "core %.3f x %.3f um, aspect %.3f (set %s, allowed %.1f to %.1f)" $width $height $aspect \
      $::env(OUTLINE_ASPECT) $aspect_low $aspect_high]
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  check [expr {$die_area <= $die_limit}] \
    [format "die %.3f x %.3f um, %.0f um2 (at most %.0f)" [um [$die dx]] [um [$die dy]] $die_area $die_limit]
  check [expr {$::env(OUTLINE_UTILIZATION) >= $utilization_low && $::env(OUTLINE_UTILIZATION) <= $utilization_high}] \
    "outline utilization set to $::env(OUTLINE_UTILIZATION) (allowed $utilization_low to $utilization_high)"
  set target_utilization $::env(OUTLINE_UTILIZATION)
}

# Starting utilization, from the floorplan before any repair or buffering
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $results/2_floorplan.odb
set floorplan [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set starting [expr {$used / ([um [[$floorplan getCoreArea] dx]] * [um [[$floorplan getCoreArea] dy]])}]
check [near $starting $target_utilization 0.01] \
  [format "starting utilization %.1f%% of the core in cells and macros (target %.0f%%)" \
    [expr {100 * $starting}] [expr {100 * $target_utilization}]]
odb::dbDatabase_destroy $floorplan_db

# Macros by master and instance name
puts "== macros"
set banks {}
set buffers {}
set trig ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128" && [regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
    dict set banks $index $inst
  } elseif {$master eq "fakeram_256x64" && [string match *u_range_buffer* $name]} {
    lappend buffers $inst
  } elseif {$master eq "fakeram_256x64" && [string match *u_trig* $name]} {
    set trig $inst
  }
}
check [expr {[dict size $banks] == 8 && [llength $buffers] == 2 && $trig ne ""}] \
  "found 8 grid banks, 2 range buffers and the trig table"
if {[dict size $banks] != 8 || [llength $buffers] != 2 || $trig eq ""} {
  puts "check_floorplan: macros missing, $failures failures"
  exit 1
}
set buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers]

# Orientation and the side of the clock pin
proc clock_pin {inst} {
  set box [[$inst findITerm clk] getBBox]
  list [um [$box xMin]] [um [$box yMin]]
}
set trig_orientation R180
set trig_pins east
if {$trig_in_row} {
  set trig_orientation MX
  set trig_pins west
}
foreach {inst orientation pins} [list \
    [lindex $buffers 0] R180 east [lindex $buffers 1] R180 east $trig $trig_orientation $trig_pins \
    [dict get $banks 0] R180 east [dict get $banks 1] MX west \
    [dict get $banks 2] R180 east [dict get $banks 3] MX west \
    [dict get $banks 4] R180 east [dict get $banks 5] MX west \
    [dict get $banks 6] R180 east [dict get $banks 7] MX west] {
  set box [$inst getBBox]
  lassign [clock_pin $inst] pin_x pin_y
  set edge [expr {$pins eq "east" ? [um [$box xMax]] : [um [$box xMin]]}]
  check [expr {[$inst getOrient] eq $orientation && [near $pin_x $edge 0.05]
      && $pin_y - [um [$box yMin]] < 1.0}] \
    "[$inst getName] is [$inst getOrient] (wants $orientation), clock pin on the $pins edge at the south end"
}

# Positions: range column and banks flush north, trig under the column or
# flush north beside it
proc edge {inst side} {
  um [[$inst getBBox] $side]
}
set core_top [um [$core yMax]]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set row_top [expr {$core_top - $north_strip}]
set flush [concat [lindex $buffers 0] [dict values $banks]]
if {$trig_in_row} {
  lappend flush $trig
}
foreach inst $flush {
  check [near [edge $inst yMax] $row_top] \
    [format "%s stands under the north strip, top at %.3f um (wants %.3f)" [$inst getName] [edge $inst yMax] $row_top]
}
foreach row [$block getRows] {
  if {[um [[$row getBBox] yMin]] >= [edge [dict get $banks 0] yMax]} {
    dict set strip_ys [[$row getBBox] yMin] 1
  }
}
check [expr {[info exists strip_ys] && [dict size $strip_ys] >= $strip_rows}] \
  "north strip over the macro row holds at least $strip_rows rows"
check [near [edge [dict get $banks 7] xMax] $core_right] \
  [format "bank 7 is flush with the core's east edge at %.3f um, so no pocket is left" $core_right]
lassign $buffers upper lower
set gap $::env(MACRO_COLUMN_GAP)
set upper_gap [expr {[edge $upper yMin] - [edge $lower yMax]}]
set lower_gap [expr {[edge $lower yMin] - [edge $trig yMax]}]
check [expr {[near [edge $upper xMin] $core_left] && [near [edge $lower xMin] $core_left]
    && $upper_gap >= $gap - 0.001 && $upper_gap <= $gap + 0.1}] \
  [format "range buffers stand as one column on the west edge, %.3f um apart (wants %.3f)" $upper_gap $gap]
if {$trig_in_row} {
  set west_channel [expr {[edge $trig xMin] - [edge $lower xMax]}]
  check [expr {$west_channel >= $west_channel_width - 0.01 && [near [edge $trig xMax] [edge [dict get $banks 0] xMin]]}] \
    [format "trig table stands %.3f um east of the range column (at least %.1f), back to back with bank 0" \
      $west_channel $west_channel_width]
} else {
  check [expr {[near [edge $trig xMin] $core_left] && $lower_gap >= $gap - 0.001 && $lower_gap <= $gap + 0.1}] \
    [format "trig table is on the west edge under the range column, %.3f um below it (wants %.3f)" $lower_gap $gap]
}

# Channels between facing pin edges. The west channel of the derivative has
# its own width, and the four bank channels share the rest.
set walls [list [lindex $buffers 1] [dict get $banks 0]]
if {$trig_in_row} {
  set walls [list [lindex $buffers 1] $trig]
}
for {set pair 0} {$pair < 4} {incr pair} {
  lappend walls [dict get $banks [expr {2 * $pair}]] [dict get $banks [expr {2 * $pair + 1}]]
  if {$pair < 3} {
    set east [dict get $banks [expr {2 * $pair + 1}]]
    set next [dict get $banks [expr {2 * $pair + 2}]]
    check [near [edge $east xMax] [edge $next xMin]] \
      "pairs [expr {$pair}] and [expr {$pair + 1}] stand back to back"
  }
}
set channels {}
foreach {west east} $walls {
  set left [[$west getBBox] xMax]
  set right [[$east getBBox] xMin]
  set bottom [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}]
  set top [expr {max([[$west getBBox] yMax], [[$east getBBox] yMax])}]
  lappend channels [list $left $bottom $right $top]
  set minimum $channel_width
  if {[info exists west_channel_width] && $west eq [lindex $buffers 1]} {
    set minimum $west_channel_width
  } else {
    lappend widths [um [expr {$right - $left}]]
  }
  check [expr {[um [expr {$right - $left}]] >= $minimum - 0.01}] \
    [format "channel east of %s is %.3f um wide (at least %.1f)" [$west getName] [um [expr {$right - $left}]] $minimum]
}
check [expr {[tcl::mathfunc::max {*}$widths] - [tcl::mathfunc::min {*}$widths] < 0.1}] \
  [format "the %s channels share the spare width equally (%.3f to %.3f um)" \
    [expr {[info exists west_channel_width] ? "four bank" : "five"}] [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths]]

# Keep-outs: a full blockage over each channel, a partial one at each mouth, no rows inside
puts "== keep-outs"
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach channel $channels {
  lassign $channel left bottom right top
  set covered 0
  set mouth 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft] && [$box xMin] <= $left
        && [$box xMax] >= $right && [$box yMin] <= $bottom + $row_height && [$box yMax] >= $top} {
      set covered 1
    }
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= 50 && [$box yMax] >= $bottom
        && [$box yMax] <= $bottom + $row_height && [$box xMin] <= $left && [$box xMax] >= $right} {
      set mouth 1
    }
  }
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $bottom && [$box yMax] <= $top && [$box xMin] < $right && [$box xMax] > $left} {
      incr rows
    }
  }
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      incr cells
    }
  }
  if {$legalized} {
    check [expr {$covered && !$rows && !$cells}] \
      [format "channel at %.2f um: blocked %d, rows %d, cells %d" [um $left] $covered $rows $cells]
  } else {
    check [expr {$covered && $mouth && !$rows}] \
      [format "channel at %.2f um: blocked %d, mouth reserve %d, rows %d (cells %d in global placement, not judged)" \
        [um $left] $covered $mouth $rows $cells]
  }
}

# Pins by edge
puts "== pins"
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return ""
  }
  return [lindex [[lindex $pins 0] getBoxes] 0]
}
proc span {insts} {
  set low 1e30
  set high -1e30
  foreach inst $insts {
    set low [expr {min($low, [um [[$inst getBBox] xMin]])}]
    set high [expr {max($high, [um [[$inst getBBox] xMax]])}]
  }
  list $low $high
}
set column_bottom 1e30
foreach inst [concat $buffers $trig] {
  if {[near [edge $inst xMin] $core_left]} {
    set column_bottom [expr {min($column_bottom, [edge $inst yMin])}]
  }
}
lassign [span $buffers] range_low range_high
lassign [span [dict values $banks]] bank_low bank_high
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr count
  set box [pin_box $name]
  if {$box eq ""} {
    lappend wrong "$name unplaced"
    continue
  }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layer [[$box getTechLayer] getRoutingLevel]
  if {$layer > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
    lappend wrong "$name on [[$box getTechLayer] getName]"
  }
  if {[regexp {^(pose_|score_|clk$|rst_n$)} $name]} {
    set good [expr {[$box xMin] == [$die xMin] && $y < $column_bottom}]
  } elseif {[string match range_* $name]} {
    set good [expr {[$box yMax] == [$die yMax] && $x >= $range_low && $x <= $range_high}]
  } elseif {[string match tile_* $name]} {
    set good [expr {[$box yMax] == [$die yMax] && $x >= $bank_low && $x <= $bank_high}]
  } elseif {[regexp {^(ring_|scan_|test_mode)} $name]} {
    set good [expr {[$box yMin] == [$die yMin]}]
  } else {
    set good 0
  }
  if {!$good} {
    lappend wrong $name
  }
}
check [expr {![llength $wrong]}] "$count ports on their edges and layers[expr {[llength $wrong] ? ", misplaced: [lrange $wrong 0 9]" : ""}]"

# Adder padding in the flow and in any legalized placement
puts "== adder padding"
set hooks {}
foreach hook {PRE_GLOBAL_PLACE_TCL PRE_DETAIL_PLACE_TCL PRE_GLOBAL_ROUTE_TCL} {
  if {![info exists ::env($hook)]} {
    continue
  }
  set file [open $::env($hook)]
  set text [read $file]
  close $file
  if {[file tail $::env($hook)] eq "padding.tcl" || [regexp {(padding|detail_place_prepare)\.tcl} $text]} {
    lappend hooks $hook
  }
}
set prepare [open $::env(PRE_CTS_TCL)]
set cts_pads [string match *padding.tcl* [read $prepare]]
close $prepare
check [expr {[llength $hooks] == 3 && $cts_pads && $::env(FULL_ADDER_PADDING) == $full_adder_padding
    && $::env(HALF_ADDER_PADDING) == $half_adder_padding}] \
  "padding of $::env(FULL_ADDER_PADDING) and $::env(HALF_ADDER_PADDING) sites before each legalization"
set adders 0
set crowded 0
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  if {![regexp {^(FA|HA)} [[$inst getMaster] getName] -> kind]} {
    continue
  }
  incr adders
  set side [expr {($kind eq "FA" ? $full_adder_padding : $half_adder_padding) / 2 * $site_width}]
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box yMin] == [$box yMin] && ![[$other getMaster] isBlock]
        && [$other_box xMax] > [$box xMin] - $side && [$other_box xMin] < [$box xMax] + $side} {
      incr crowded
      break
    }
  }
}
if {$legalized} {
  check [expr {!$crowded}] "$adders adders, $crowded without their padding"
} else {
  check 1 "$adders adders; padding is judged after legalization"
}

# Routing layers
puts "== layers"
check [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq $top_signal_layer}] \
  "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_signal
      break
    }
  }
}
check [expr {!$high_signal}] "no signal wire above $top_signal_layer ($high_signal nets)"
set supply_layers {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
check [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] \
  "supply grid reaches M8 and M9 ([lsort [dict keys $supply_layers]])"

# Scan chains, traced from each scan input through buffers to its scan output
puts "== scan chains"
set synchronizers [read_synchronizers $results/synchronizers.txt]
proc loads_through_buffers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}
set scanned [dict create]
set lengths {}
set clocks {}
set broken {}
for {set chain 0} {$chain < $core_chains + $ring_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set chain_clocks {}
  set end ""
  while {$net ne "NULL" && $length < 100000} {
    set next ""
    foreach load [loads_through_buffers $net] {
      lassign $load kind object
      if {$kind eq "port" && [string match scan_out* $object]} {
        set end $object
      } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
        set next [$object getInst]
      }
    }
    if {$next eq "" || [dict exists $scanned [$next getName]]} {
      break
    }
    dict set scanned [$next getName] $chain
    dict set chain_clocks [clock_source [[$next findITerm CLK] getNet]] 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend broken "scan_in\[$chain\] ends at '$end'"
  }
  lappend lengths $length
  lappend clocks [dict keys $chain_clocks]
}
check [expr {![llength $broken]}] "[expr {$core_chains + $ring_chains}] chains run from scan_in to scan_out[expr {[llength $broken] ? ": $broken" : ""}]"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check [expr {$shortest > 0 && $longest <= (1 + $chain_balance) * $shortest}] \
  "chains of $shortest to $longest flops, within [expr {round(100 * $chain_balance)}]% of each other"
check [expr {[lsort -unique [lrange $clocks 0 [expr {$core_chains - 1}]]] eq "clk" && [lindex $clocks end] eq "ring_clk"}] \
  "chains 0 to [expr {$core_chains - 1}] on clk, chain $core_chains on ring_clk ([lindex $lengths end] flops)"
set unscanned 0
set synchronizer_scanned 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[in_synchronizer [$inst getName] $synchronizers]} {
    if {[string match SDFH* $master]} {
      incr synchronizer_scanned
    }
  } elseif {[regexp {^(SDF|DFF)} $master] && ![dict exists $scanned [$inst getName]]} {
    incr unscanned
  }
}
check [expr {!$unscanned}] "every flop outside the synchronizers is on a chain ($unscanned are not)"
check [expr {!$synchronizer_scanned}] "no synchronizer flop is scanned ($synchronizer_scanned are)"

puts "check_floorplan: $checks checks, [expr {$checks - $failures}] passed, $failures failed"
if {$failures} {
  exit 1
}

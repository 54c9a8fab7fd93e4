# Clock tree completion

source $::env(FLOW_SCRIPTS)/common.tcl
set block [ord::get_db_block]

# Return the port that drives a net through clock buffers alone, or nothing
# when a clock gate or any other cell lies on the way
proc ungated_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect the leaf buffers of the tree that drive register clock pins
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver eq "" || !$registers || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set source [ungated_source $net]
  if {$source ne ""} {
    foreach iterm [$net getITerms] {
      lappend leaves [list $source $net {*}[centre [[$iterm getInst] getBBox]]]
    }
  }
}
puts "Ungated leaf pins: [llength $leaves]"

# Hang each SRAM clock pin on the leaf net that comes nearest to it, from its
# own clock port
foreach entry $::sram_clock_pins {
  lassign $entry pin old_name
  set source [clock_source [$block findNet $old_name]]
  lassign [centre [$pin getBBox]] x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf leaf_source net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$leaf_source eq $source && $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the $source tree for [[$pin getInst] getName]"
  }
  $pin connect $best
  puts [format "%s clock on %s, %.1f um away" [[$pin getInst] getName] [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Buffer the leaf wires that now run to the SRAMs
estimate_parasitics -placement
repair_clock_nets

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
estimate_parasitics -placement

# Repair setup and hold against the built tree
repair_timing_helper
source $::env(FLOW_SCRIPTS)/padding.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

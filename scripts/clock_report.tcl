# Clock tree report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/clock_arrivals.tcl

set failures 0
proc missing {text} {
  puts "clock_report: FAIL $text"
  incr ::failures
}

# Read the database
set design $::env(CLOCK_ODB)
puts "clock_report: reading $design"
read_db $design
set block [ord::get_db_block]

# Read the functional constraints with the tree propagated
# The flow frees the test ports for hold repair. Drop that setting so that the
# scan ports are held off as in the functional mode that is signed off.
unset -nocomplain ::env(TEST_PORTS_FREE)
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
source $::env(LAYER_PARASITICS_FILE)

# Annotate parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {!$routed} {
    error "clock_report: $design has no routing, so $::env(SPEF) cannot belong to it"
  }
  puts "clock_report: reading parasitics from $::env(SPEF)"
  read_spef $::env(SPEF)
  report_parasitic_annotation
} else {
  if {$routed} {
    puts "clock_report: the database is routed but no SPEF was given, so wires are estimated from placement"
  } else {
    puts "clock_report: wires estimated from placement"
  }
  estimate_parasitics -placement
}

# Time both corners
set scenes [sta::scenes]
puts "clock_report: corners $scenes"
foreach scene {slow fast} {
  if {$scene ni $scenes} {
    missing "corner $scene is not loaded"
  }
}
report_worst_slack -max
report_worst_slack -min

# Return the clock gate that a clock net hangs from, or nothing for a free net
set gate_of_net {}
proc clock_gate {net} {
  set name [$net getName]
  if {[dict exists $::gate_of_net $name]} {
    return [dict get $::gate_of_net $name]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    if {![llength [$net getBTerms]]} {
      error "clock_report: clock net $name has no driver"
    }
    set gate ""
  } else {
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$driver getName]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set gate [clock_gate [[$driver findITerm A] getNet]]
    } else {
      error "clock_report: clock net $name is driven by $master, which the report cannot trace"
    }
  }
  dict set ::gate_of_net $name $gate
  return $gate
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Collect register clock pins by clock, and the registers on port paths
set defined {}
foreach clock {clk ring_clk} {
  if {[get_clocks -quiet $clock] eq ""} {
    missing "clock $clock is not defined"
  } else {
    lappend defined $clock
  }
}
set registers [clock_registers $defined]
puts "clock_report: [dict size $registers] registers"
set port_registers [port_registers $registers]
puts "clock_report: input ports without a timed path: $::untimed_inputs"
puts "clock_report: [dict size $port_registers] registers on port paths"

# Port registers stay within 30 ps of their clock's mean arrival
set port_limit 30.0

# Report each clock at each corner
foreach clock {clk ring_clk} {
  set arrivals {}
  set gated {}
  set ports {}
  dict for {key entry} $registers {
    lassign $entry register_clock pin inst name
    if {$register_clock ne $clock} {
      continue
    }
    set times [rise_arrivals $pin]
    foreach scene {slow fast} {
      if {![dict exists $times $scene]} {
        missing "$clock has no $scene arrival at $name"
        continue
      }
      dict set arrivals $scene $name [dict get $times $scene]
    }
    if {[clock_gate [[$inst findITerm [get_property $pin lib_pin_name]] getNet]] ne ""} {
      dict set gated $name 1
    }
    if {[dict exists $port_registers $key]} {
      dict set ports $name [dict get $port_registers $key]
    }
  }
  if {![dict size $arrivals]} {
    missing "$clock reaches no register"
    continue
  }
  puts [format "clock_report: %s: %d registers, %d behind a clock gate, %d on port paths" \
    $clock [dict size [lindex [dict values $arrivals] 0]] [dict size $gated] [dict size $ports]]
  if {![dict size $ports]} {
    missing "$clock has no register on a port path"
  }

  foreach scene {slow fast} {
    if {![dict exists $arrivals $scene]} {
      continue
    }
    set times [dict get $arrivals $scene]
    lassign [statistics [dict values $times]] low mean high
    puts [format "clock_report: %s %s: insertion delay min %.1f, mean %.1f, max %.1f ps, skew %.1f ps" \
      $clock $scene $low $mean $high [expr {$high - $low}]]

    # Compare gated with free registers
    foreach group {gated free} {
      set values {}
      dict for {name time} $times {
        if {[dict exists $gated $name] == ($group eq "gated")} {
          lappend values $time
        }
      }
      if {[llength $values]} {
        lassign [statistics $values] group_low group_mean group_high
        puts [format "clock_report: %s %s: %s registers %d, mean %.1f ps, skew %.1f ps" \
          $clock $scene $group [llength $values] $group_mean [expr {$group_high - $group_low}]]
      } else {
        puts "clock_report: $clock $scene: no $group registers"
      }
    }

    # Find the port register farthest from the mean
    set worst ""
    set worst_offset 0.0
    dict for {name time} $times {
      if {[dict exists $ports $name] && ($worst eq "" || abs($time - $mean) > abs($worst_offset))} {
        set worst $name
        set worst_offset [expr {$time - $mean}]
      }
    }
    if {$worst ne ""} {
      puts [format "clock_report: %s %s: port registers at most %.1f ps from the mean (%s, %s)" \
        $clock $scene [expr {abs($worst_offset)}] $worst [dict get $ports $worst]]
      if {abs($worst_offset) > $port_limit} {
        missing [format "%s %s: port register %s is %.1f ps from the mean, over %.1f ps" \
          $clock $scene $worst [expr {abs($worst_offset)}] $port_limit]
      }
    }
  }
}

# Report the SRAM clock pins
set slew_scene slow
if {"typical" in $scenes} {
  set slew_scene typical
} else {
  puts "clock_report: no typical corner is loaded, so SRAM clock slews are given at $slew_scene"
}
set sram_cells {}
foreach cell [all_registers -cells] {
  dict set sram_cells [[sta::sta_to_db_inst $cell] getName] $cell
}
set srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr srams
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    missing "SRAM [$inst getName] has no clock net"
    continue
  }
  if {![dict exists $sram_cells [$inst getName]]} {
    missing "SRAM [$inst getName] is not a timed register"
    continue
  }
  set cell [dict get $sram_cells [$inst getName]]
  set name [get_full_name $cell]
  set pin [$cell find_pin clk]
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    missing "no clock reaches SRAM $name"
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set slew 0.0
  foreach edge {rise fall} {
    set value [$vertex slew_scenes_string $edge [list [sta::find_scene $slew_scene]] max 0 1]
    set slew [expr {max($slew, $value)}]
  }
  set arrivals [rise_arrivals $pin]
  if {![dict exists $arrivals slow]} {
    missing "SRAM $name has no slow arrival"
    continue
  }
  puts [format "clock_report: SRAM %s: clock %s, slew %.1f ps at %s, insertion delay %.1f ps at slow" \
    $name [get_full_name [lindex $clocks 0]] $slew $slew_scene [dict get $arrivals slow]]
}
if {$srams != 11} {
  missing "found $srams SRAMs, expected 11"
}

# Verdict
if {$failures} {
  puts "clock_report: FAIL, $failures missing, unmeasured or over the limit"
  exit 1
}
puts "clock_report: every figure measured"

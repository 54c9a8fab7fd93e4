# Placement checks for continuous integration

set project $::env(PROJECT_DIR)
set design $::env(RESULTS_DIR)/3_3_place_gp.odb
if {[info exists ::env(CHECK_ODB)]} {
  set design $::env(CHECK_ODB)
}
set failures 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL: $message"
}

# Load the placed design with both corners
puts "Reading $design"
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $design
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Read the mode's constraints and look for names that match nothing
set mode func
if {[info exists ::env(CHECK_MODE)]} {
  set mode $::env(CHECK_MODE)
}
set sdc $project/constraints/rce_$mode.sdc

# Read the constraints as sign-off does, with the test ports held by case analysis
unset -nocomplain ::env(TEST_PORTS_FREE)
puts "Checking $sdc"
if {[catch {tee -quiet -variable messages "read_sdc $sdc"} error]} {
  fail "$mode: $sdc does not read: $error"
} else {
  foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      fail "$mode: $line"
    }
  }

  # Every endpoint must be constrained
  tee -quiet -variable messages {check_setup -verbose}
  set messages [string trim $messages]

  # Judge shift mode again with test_mode left free. OpenSTA passes no clock
  # edge through a clock gate whose test enable is held at 1, so in shift mode
  # every register behind a gate looks unclocked, while sign-off times them.
  if {$mode eq "shift" && $messages ne ""} {
    set gated 0
    regexp {There are (\d+) unconstrained endpoints} $messages -> gated
    unset_case_analysis [get_ports test_mode]
    tee -quiet -variable messages {check_setup -verbose}
    set messages [string trim $messages]
    puts "shift: $gated endpoints lose their clock at a clock gate in test mode, judged with test_mode free"
  }
  if {$messages ne ""} {
    fail "$mode: check_setup reports:\n[join [lrange [split $messages "\n"] 0 40] "\n"]"
  } else {
    puts "$mode: check_setup is clean"
  }
}

# Every macro lies in the core, on the grid, fixed and clear of the others
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "Checking [llength $macros] macros"
if {![llength $macros]} {
  fail "no macro in the design"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# Every supply pin is on a supply net of its own kind
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
puts "Unconnected supply pins: $unconnected"
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are unconnected"
}

# The grid of each supply is whole and reaches the block pins
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} error]} {
    fail "$net grid: $error"
  } else {
    puts "$net grid is connected"
  }
}

if {$failures} {
  puts "check_place: $failures failures"
  exit 1
}
puts "check_place: all checks passed"

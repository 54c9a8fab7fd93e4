# Port register clock arrival

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]

# Time the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return {corner ps} for the rising clock at a register clock pin, midway
# between its early and its late arrival
proc clock_arrivals {pin clock} {
  set early {}
  set late {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\d+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene path_clock]
          || $path_clock ne $clock} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {$side eq "min"} {
        if {![dict exists $early $scene] || $time < [dict get $early $scene]} {
          dict set early $scene $time
        }
      } elseif {![dict exists $late $scene] || $time > [dict get $late $scene]} {
        dict set late $scene $time
      }
    }
    $paths finish
  }
  set arrivals {}
  dict for {scene time} $early {
    if {[dict exists $late $scene]} {
      dict set arrivals $scene [expr {($time + [dict get $late $scene]) / 2.0}]
    }
  }
  return $arrivals
}

# Return {corner ps} for a register's offset from the mean of its clock
proc mean_offsets {name means} {
  lassign [dict get $::registers $name] clock pin
  set arrivals [clock_arrivals $pin $clock]
  set offsets {}
  foreach scene {slow fast} {
    if {![dict exists $arrivals $scene]} {
      error "port_skew: $name has no $scene arrival of $clock"
    }
    dict set offsets $scene [expr {[dict get $arrivals $scene] - [dict get $means $clock $scene]}]
  }
  return $offsets
}

# Return the mean arrival of each clock at each corner
proc clock_means {clocks} {
  set means {}
  foreach clock $clocks {
    foreach scene {slow fast} {
      set mean [mean_clock_arrival $clock $scene]
      if {$mean == 0.0} {
        error "port_skew: $clock has no propagated arrival at $scene"
      }
      dict set means $clock $scene $mean
    }
    puts [format "port_skew: %s mean arrival %.1f ps slow, %.1f ps fast" \
      $clock [dict get $means $clock slow] [dict get $means $clock fast]]
  }
  return $means
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the registers that a list of nets reaches through logic alone,
# forward to loads or backward to drivers
proc reached_registers {nets direction} {
  set found {}
  set visited {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {($direction eq "forward") ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[dict exists $::registers [$inst getName]]} {
        dict set found [$inst getName] 1
      } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
        foreach other [$inst getITerms] {
          if {($direction eq "forward") ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Collect the register clock pins of each clock
set clocks {}
# The flow sources hooks inside a procedure, so the table the procs read is global
set ::registers {}
foreach clock {clk ring_clk} {
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock]} {
      dict set ::registers [$inst getName] [list $clock $pin]
    }
  }
  lappend clocks $clock
}

# Measure the mean arrival of each clock
set means [clock_means $clocks]

# Find the port registers
# The functional mode holds the scan ports by case analysis, but the flow
# leaves them free for hold repair, so they are dropped here by name. The
# resets and the scan outputs are bounded only by a maximum delay, with no
# budget against the clock mean, so they are dropped too.
set skipped_ports [lmap port [get_ports {scan_en test_mode scan_in[*] rst_n ring_rst_n}] {get_full_name $port}]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skipped_ports [get_full_name $source]
  }
}
set input_nets {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $skipped_ports} {
    lappend input_nets [[sta::sta_to_db_port $port] getNet]
  }
}
set output_nets {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend output_nets [[sta::sta_to_db_port $port] getNet]
  }
}
set port_registers [lsort -unique [concat \
  [reached_registers $input_nets forward] [reached_registers $output_nets backward]]]
puts "port_skew: [llength $port_registers] port registers"

# Record the offsets before any change
set before {}
foreach name $port_registers {
  dict set before $name [mean_offsets $name $means]
}

# Lift the long-wire branches of late port registers
# Repair of the clock nets buffers a tree wire that crosses the macro row to
# the north strip with a chain of wire buffers, so the strip's registers come
# late. The head of each such chain is fed from a net higher up the tree
# instead, at the level that brings its registers closest to the mean.
proc chain_head {net} {
  set leaf [net_driver $net]
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
    return ""
  }
  set head ""
  set above [[$leaf findITerm A] getNet]
  while {1} {
    set driver [net_driver $above]
    if {$driver eq "" || ![string match wire* [$driver getName]]} {
      break
    }
    set head $driver
    set above [[$driver findITerm A] getNet]
  }
  return $head
}

# Input registers aim a little ahead of the mean, because their ports'
# minimum input delay is zero and each ps of lateness costs a hold buffer in
# the crowded north strip, while their setup has a few hundred ps to spare
set input_lead 15.0
proc worst_offset {names means} {
  set worst 0.0
  foreach name $names {
    set lead [expr {[dict exists $::input_registers $name] ? $::input_lead : 0.0}]
    foreach offset [dict values [mean_offsets $name $means]] {
      set worst [expr {max($worst, abs($offset + $lead))}]
    }
  }
  return $worst
}
set ::input_lead $input_lead
set ::input_registers {}
foreach name [reached_registers $input_nets forward] {
  dict set ::input_registers $name 1
}

# The derivative judges each move against all port registers of its clock
if {[info exists ::env(PORT_SKEW_JUDGE)] && $::env(PORT_SKEW_JUDGE) eq "global"} {
  source $::env(FLOW_SCRIPTS)/port_skew_global.tcl
  return
}

set heads {}
dict for {name offsets} $before {
  if {[tcl::mathfunc::min {*}[dict values $offsets]] <= 20} {
    continue
  }
  set pin [lindex [dict get $::registers $name] 1]
  set iterm [[$block findInst $name] findITerm [get_property $pin lib_pin_name]]
  set head [chain_head [$iterm getNet]]
  if {$head ne ""} {
    dict lappend heads [$head getName] $name
  }
}
dict for {head_name names} $heads {
  set head [$block findInst $head_name]
  set levels [list [[$head findITerm A] getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set driver [net_driver [lindex $levels end]]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend levels [[$driver findITerm A] getNet]
  }
  set best_net [lindex $levels 0]
  set best [worst_offset $names $means]
  set start $best
  foreach net [lrange $levels 1 end] {
    [$head findITerm A] disconnect
    [$head findITerm A] connect $net
    estimate_parasitics -placement
    report_worst_slack -max
    set cost [worst_offset $names $means]
    if {$cost < $best} {
      set best $cost
      set best_net $net
    }
  }
  [$head findITerm A] disconnect
  [$head findITerm A] connect $best_net
  estimate_parasitics -placement
  report_worst_slack -max
  puts [format "port_skew: chain from %s with %d late registers fed from %s, at most %.1f ps off (%.1f before)" \
    $head_name [llength $names] [$best_net getName] $best $start]
}
set lifted $before
if {[dict size $heads]} {
  report_worst_slack -max
  set means [clock_means $clocks]
  set lifted {}
  foreach name $port_registers {
    dict set lifted $name [mean_offsets $name $means]
  }
}

# Move the registers in rounds
# Each round measures against the mean again, because loading an upper net of
# the tree can push registers that were close before away from the mean.
set target 20
set buffer_names [list [lindex $::env(CTS_BUF_LIST) 0] BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L]
set index 0
set current $lifted
for {set round 1} {$round <= 3} {incr round} {
  if {$round > 1} {
    set means [clock_means $clocks]
    set current {}
    foreach name $port_registers {
      dict set current $name [mean_offsets $name $means]
    }
  }

  # Group the registers that lie off the mean by clock net and direction
  set groups {}
  foreach name $port_registers {
    set offsets [dict values [dict get $current $name]]
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    if {$high <= $target && $low >= -$target} {
      continue
    }
    set pin [lindex [dict get $::registers $name] 1]
    set iterm [[$block findInst $name] findITerm [get_property $pin lib_pin_name]]
    set direction [expr {$high + $low > 0 ? "late" : "early"}]
    dict lappend groups [list [$iterm getNet] $direction] $iterm
  }
  puts "port_skew: round $round, [dict size $groups] groups of registers more than $target ps from the mean"
  if {![dict size $groups]} {
    break
  }

  # List the moves for each group, from the smallest shift to the largest
  # An early group goes behind a new buffer on its own net, weaker each time. A
  # late group is fed from the net above its buffer, through a new buffer or
  # directly, then from the net above that. Climbing stops at a clock gate, so
  # gated registers stay behind their own gate.
  set moves {}
  dict for {key iterms} $groups {
    lassign $key net direction
    set names [lmap iterm $iterms {[$iterm getInst] getName}]
    set options {}
    if {$direction eq "early"} {
      foreach name $buffer_names {
        lappend options [list $net $name]
      }
    } else {
      set above $net
      for {set level 0} {$level < 2} {incr level} {
        set driver [net_driver $above]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
          break
        }
        set above [[$driver findITerm A] getNet]
        lappend options [list $above [lindex $buffer_names 0]] [list $above ""]
      }
    }
    if {![llength $options]} {
      puts "port_skew: [llength $iterms] late registers on [$net getName] sit right behind a clock gate and stay"
      continue
    }

    # Place a new buffer at the middle of the group
    while {[$block findInst clkbuf_port_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $buffer_names 0]] clkbuf_port_$index]
    set output [odb::dbNet_create $block clknet_port_$index]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    set cost [tcl::mathfunc::max {*}[lmap name $names {
      tcl::mathfunc::max {*}[lmap offset [dict values [dict get $current $name]] {expr {abs($offset)}}]
    }]]
    dict set moves [$buffer getName] [list $buffer $output $net $iterms $names $options 0 [list $cost -1] $direction]
    incr index
  }

  # Connect a group as one of its options says, {net ""} being directly
  proc apply_option {buffer output iterms option} {
    lassign $option input name
    [$buffer findITerm A] disconnect
    set target_net $input
    if {$name ne ""} {
      $buffer swapMaster [[ord::get_db] findMaster $name]
      [$buffer findITerm A] connect $input
      set target_net $output
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $target_net
    }
  }

  proc describe {option} {
    lassign $option input name
    if {$name eq ""} {
      return "directly on [$input getName]"
    }
    return "through $name from [$input getName]"
  }

  dict for {name move} $moves {
    lassign $move buffer output net iterms names options choice
    apply_option $buffer $output $iterms [lindex $options $choice]
  }
  global_connect

  # Step each group until its registers are within the target
  # Each group keeps the best option seen, so a step that overshoots is undone.
  set tried {}
  for {set pass 1} {$pass <= 6} {incr pass} {
    estimate_parasitics -placement
    report_worst_slack -max
    set stepped 0
    dict for {name move} $moves {
      lassign $move buffer output net iterms names options choice best direction
      dict set tried $name $choice 1
      set offsets {}
      foreach register $names {
        lappend offsets {*}[dict values [mean_offsets $register $means]]
      }
      set low [tcl::mathfunc::min {*}$offsets]
      set high [tcl::mathfunc::max {*}$offsets]
      set cost [expr {max($high, -$low)}]
      if {$cost < [lindex $best 0]} {
        set best [list $cost $choice]
      }
      set next [expr {($high + $low > 0) == ($direction eq "late") ? $choice + 1 : $choice - 1}]
      if {$cost > $target && $next >= 0 && $next < [llength $options] && ![dict exists $tried $name $next]} {
        puts [format "port_skew: pass %d, %s offsets %.1f to %.1f ps, now %s" $pass $name $low $high \
          [describe [lindex $options $next]]]
        apply_option $buffer $output $iterms [lindex $options $next]
        set choice $next
        incr stepped
      }
      dict set moves $name [list $buffer $output $net $iterms $names $options $choice $best $direction]
    }
    if {!$stepped} {
      break
    }
  }

  # Settle each group on its best option
  # A group that no option improves goes back to its own net, and a buffer that
  # ends up without loads is removed.
  dict for {name move} $moves {
    lassign $move buffer output net iterms names options choice best direction
    lassign $best cost choice
    set option [expr {$choice < 0 ? [list $net ""] : [lindex $options $choice]}]
    apply_option $buffer $output $iterms $option
    if {[lindex $option 1] eq ""} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    puts [format "port_skew: %d %s registers of %s %s, at most %.1f ps off before this step" \
      [llength $iterms] $direction [$net getName] [describe $option] $cost]
  }
  global_connect
  estimate_parasitics -placement
}

# Report the largest offsets before and after
set after_means [clock_means $clocks]
set worst {}
foreach name $port_registers {
  set clock [lindex [dict get $::registers $name] 0]
  set offsets [list before [dict get $before $name] after [mean_offsets $name $after_means]]
  dict for {time corners} $offsets {
    dict for {scene offset} $corners {
      set key [list $clock $time $scene]
      if {![dict exists $worst $key] || abs($offset) > abs([lindex [dict get $worst $key] 0])} {
        dict set worst $key [list $offset $name]
      }
    }
  }
}
set failed 0
foreach clock $clocks {
  foreach scene {slow fast} {
    lassign [dict get $worst [list $clock before $scene]] before_offset before_name
    lassign [dict get $worst [list $clock after $scene]] after_offset after_name
    puts [format "port_skew: %s %s: port registers at most %.1f ps from the mean before (%s), %.1f ps after (%s)" \
      $clock $scene [expr {abs($before_offset)}] $before_name [expr {abs($after_offset)}] $after_name]
    if {abs($after_offset) > 30} {
      incr failed
    }
  }
}
# Leave the verdict to sign-off's clocks check, which judges the routed tree
if {$failed} {
  puts "port_skew: WARNING port registers remain more than 30 ps from the mean"
}

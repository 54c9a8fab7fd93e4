# Port-register clock arrivals, mended on the extraction
#
# Sign-off holds every register on a port path within 50 ps of its clock's
# mean arrival at each corner. The clock tree step aims them at the mean on
# placement estimates, and the routed tree moves them again: in closure-1 the
# tile-port registers in the north strip came up to 54 ps early at SS. This
# step measures the offsets on the routed database's extraction and puts each
# group of early registers on one leaf net behind a new buffer, choosing the
# buffer that brings the group nearest the mean at every corner. Late
# registers share their branch of the tree with many others, so a faster
# buffer for one leaf loads the net above it and delays its neighbours.
# Their leaf buffers and the two levels above are therefore resized or
# given a faster Vt one at a time, each change kept only while it lowers
# the worst offset of every port register of the clock. Resizing keeps the
# nets' extraction valid, which a new buffer up the tree would not: a
# placement estimate of a trunk net reads tens of ps off its extraction.
#
# Sourced by the ECO after its snapshot, so the buffers count as added cells
# and their nets as touched. ECO_PORT_SKEW is the offset in ps beyond which a
# group is moved.

source $::env(FLOW_SCRIPTS)/clock_arrivals.tcl

set port_target $::env(ECO_PORT_SKEW)
set port_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set port_leaf_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# Return the mean arrival of a clock's registers at each corner
proc port_means {registers clock} {
  set sums {}
  set count 0
  dict for {name entry} $registers {
    lassign $entry register_clock pin
    if {$register_clock ne $clock} {
      continue
    }
    incr count
    dict for {scene time} [rise_arrivals $pin] {
      if {![dict exists $sums $scene]} {
        dict set sums $scene 0.0
      }
      dict set sums $scene [expr {[dict get $sums $scene] + $time}]
    }
  }
  set means {}
  dict for {scene sum} $sums {
    dict set means $scene [expr {$sum / $count}]
  }
  return $means
}

# Return the offsets of the named registers from the means, as the lowest
# and the highest over every corner
proc port_range {registers names means} {
  set offsets {}
  foreach name $names {
    set pin [lindex [dict get $registers $name] 1]
    dict for {scene time} [rise_arrivals $pin] {
      lappend offsets [expr {$time - [dict get $means $scene]}]
    }
  }
  list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]
}

# Estimate the changed clock nets from placement. Their global routes are
# redone only at the end of the ECO, and a net edited directly in the
# database, not through the resizer, crashed the estimate (segmentation
# fault), so edits go through insert_buffer and replace_cell.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc port_estimate {nets} {
  est::set_parasitics_src placement
  foreach net $nets {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
  est::set_parasitics_src $::eco_estimate
  # Update the arrivals that the path iterators read. The estimate marks the
  # net's delays stale itself, so the update is incremental (a full update
  # after each try gave the same choices at 60 times the time).
  sta::worst_slack_cmd max
}

set port_clock_registers [clock_registers {clk ring_clk}]
set port_names [port_registers $port_clock_registers]
set port_means {}
foreach clock {clk ring_clk} {
  dict set port_means $clock [port_means $port_clock_registers $clock]
}
puts "eco: [dict size $port_names] port registers"

# Group the registers that lie beyond the target by leaf net and direction
set port_groups {}
set port_worst 0.0
dict for {name side} $port_names {
  lassign [dict get $port_clock_registers $name] clock pin inst
  lassign [port_range $port_clock_registers [list $name] [dict get $port_means $clock]] low high
  set port_worst [expr {max($port_worst, $high, -$low)}]
  if {$high <= $port_target && $low >= -$port_target} {
    continue
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set direction [expr {$high + $low > 0 ? "late" : "early"}]
  dict lappend port_groups [list [[$iterm getNet] getName] $direction $clock] $name
}
puts [format "eco: port registers at most %.1f ps from the mean, %d groups beyond %.1f ps" \
  $port_worst [dict size $port_groups] $port_target]

dict for {key names} $port_groups {
  lassign $key net_name direction clock
  set net [$block findNet $net_name]
  set means [dict get $port_means $clock]
  lassign [port_range $port_clock_registers $names $means] low high
  if {$direction eq "late"} {
    continue
  }

  # Put the group behind a new buffer at its middle. The resizer's own
  # command makes the edit, so that the timer drops the start extraction of
  # the leaf net, which now has other pins.
  set x 0
  set y 0
  set pins {}
  foreach name $names {
    lassign [dict get $port_clock_registers $name] register_clock pin inst
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
    lappend pins $pin
  }
  set microns [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell [lindex $port_buffers 0] -net [sta::find_net $net_name] -load_pins $pins \
    -location [list [expr {double($x) / [llength $names] / $microns}] [expr {double($y) / [llength $names] / $microns}]] \
    -buffer_name port_skew_buffer_ -net_name port_skew_net_
  # The command numbers the names it is given, so the buffer is found as the
  # new driver of the group's clock pins
  set first [lindex [dict get $port_clock_registers [lindex $names 0]] 2]
  set output [[$first findITerm [get_property [lindex $pins 0] lib_pin_name]] getNet]
  set buffer [net_driver $output]
  if {$buffer eq "" || ![string match port_skew_buffer_* [$buffer getName]]} {
    error "eco: no port_skew_buffer_ drives [$output getName] after insert_buffer"
  }
  $output setSigType CLOCK
  set iterms [lmap name $names {
    lassign [dict get $port_clock_registers $name] register_clock pin inst
    $inst findITerm [get_property $pin lib_pin_name]
  }]

  # Try each buffer and keep the best; with none better than the old place,
  # the group goes back to its net
  set best_cost [expr {max($high, -$low)}]
  set best ""
  foreach master $port_buffers {
    replace_cell [sta::find_instance [$buffer getName]] $master
    port_estimate [list $net $output]
    lassign [port_range $port_clock_registers $names $means] try_low try_high
    set cost [expr {max($try_high, -$try_low)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $master
    }
  }
  if {$best eq ""} {
    set sta_net [sta::find_net $net_name]
    foreach iterm $iterms {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      disconnect_pin [sta::find_net [$output getName]] $pin
      connect_pin $sta_net $pin
    }
    set output_name [$output getName]
    delete_instance [sta::find_instance [$buffer getName]]
    delete_net [sta::find_net $output_name]
    port_estimate [list $net]
    puts [format "eco: %d early port registers on %s stay, no buffer brings them nearer than %.1f ps" \
      [llength $names] $net_name $best_cost]
    continue
  }
  replace_cell [sta::find_instance [$buffer getName]] $best
  port_estimate [list $net $output]
  puts [format "eco: %d early port registers on %s behind %s (%s), %.1f to %.1f ps from the mean before, %.1f after" \
    [llength $names] $net_name [$buffer getName] $best $low $high $best_cost]
}

# Return the worst offset of a clock's port registers from the means
proc port_worst_offset {names means} {
  lassign [port_range $::port_clock_registers $names $means] low high
  expr {max($high, -$low)}
}

# Return the buffer that drives a buffer's input, or nothing
proc upstream_buffer {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set driver [net_driver [$iterm getNet]]
      if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        return $driver
      }
    }
  }
  return ""
}

# Speed up the tree above the late groups, one change at a time
foreach clock {clk ring_clk} {
  set names {}
  dict for {name side} $port_names {
    if {[lindex [dict get $port_clock_registers $name] 0] eq $clock} {
      lappend names $name
    }
  }
  set candidates {}
  dict for {key group} $port_groups {
    lassign $key net_name direction group_clock
    if {$direction ne "late" || $group_clock ne $clock} {
      continue
    }
    set driver [net_driver [$block findNet $net_name]]
    for {set level 0} {$level < 3 && $driver ne ""} {incr level} {
      if {![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      if {[lsearch -exact $candidates $driver] < 0} {
        lappend candidates $driver
      }
      set driver [upstream_buffer $driver]
    }
  }
  if {![llength $candidates]} {
    continue
  }
  set means [dict get $port_means $clock]
  set worst [port_worst_offset $names $means]
  puts [format "eco: %s port registers at most %.1f ps from the mean, %d tree buffers above late groups" \
    $clock $worst [llength $candidates]]
  for {set change 0} {$change < 12} {incr change} {
    set best ""
    set best_worst $worst
    foreach driver $candidates {
      set original [[$driver getMaster] getName]
      foreach master $port_leaf_buffers {
        if {$master eq $original || [[ord::get_db] findMaster $master] eq "NULL"} {
          continue
        }
        replace_cell [sta::find_instance [$driver getName]] $master
        sta::worst_slack_cmd max
        set try [port_worst_offset $names $means]
        if {$try < $best_worst - 0.05} {
          set best_worst $try
          set best [list $driver $master]
        }
      }
      replace_cell [sta::find_instance [$driver getName]] $original
    }
    sta::worst_slack_cmd max
    if {$best eq ""} {
      break
    }
    lassign $best driver master
    puts [format "eco: %s from %s to %s, %s port registers %.1f ps from the mean before, %.1f after" \
      [$driver getName] [[$driver getMaster] getName] $master $clock $worst $best_worst]
    replace_cell [sta::find_instance [$driver getName]] $master
    sta::worst_slack_cmd max
    set worst $best_worst
  }
}

# Report the worst offset again against the new means
set port_worst 0.0
foreach clock {clk ring_clk} {
  dict set port_means $clock [port_means $port_clock_registers $clock]
}
dict for {name side} $port_names {
  set clock [lindex [dict get $port_clock_registers $name] 0]
  lassign [port_range $port_clock_registers [list $name] [dict get $port_means $clock]] low high
  set port_worst [expr {max($port_worst, $high, -$low)}]
}
puts [format "eco: port registers at most %.1f ps from the mean after the step" $port_worst]

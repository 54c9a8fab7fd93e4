# Port register clock arrival, each move judged against the whole clock
#
# Sourced by port_skew.tcl when PORT_SKEW_JUDGE is global, after it has
# collected the port registers ($port_registers), the clock means ($means)
# and the offsets before any change ($before).
#
# The group-by-group step of port_skew.tcl keeps a move when it brings that
# group's own registers nearer the mean. A move loads a net higher up the
# tree, which delays every other register below that net and shifts the
# mean, so on the compact floorplan the step ended with its port registers
# further from the mean than it began (55.1 ps before, 83.0 ps after at SS),
# and the closure's route then found a late branch that failed hold. Here
# only the lift of the long-wire chains is kept, and each level it tries is
# timed on a whole estimate and measured over all port registers of the
# clock at both corners against the mean measured again: a level stands only
# when it lowers the clock's worst offset.

# Port registers of each clock
set pg_names {}
foreach name $port_registers {
  dict lappend pg_names [lindex [dict get $::registers $name] 0] $name
}

# Time the changed database on a whole estimate of its placement and return
# the worst offset of a clock's port registers from its mean at either
# corner, with that register's name and the means. Estimating only the
# changed nets drifted by up to 10 ps from a whole estimate once a net's pins
# had been moved back and forth in the database, so every try is estimated
# whole.
proc pg_measure {clock names} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means {}
  foreach scene {slow fast} {
    dict set means $clock $scene [mean_clock_arrival $clock $scene]
  }
  set worst 0.0
  set worst_name ""
  foreach name $names {
    foreach offset [dict values [mean_offsets $name $means]] {
      if {abs($offset) > $worst} {
        set worst [expr {abs($offset)}]
        set worst_name $name
      }
    }
  }
  list $worst $worst_name $means
}

# Lift the long-wire branches of late port registers (as port_skew.tcl does)
# Each chain head is tried at each level above and kept at the one that
# lowers its clock's worst offset most.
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
  set clock [lindex [dict get $::registers [lindex $names 0]] 0]
  set levels [list [[$head findITerm A] getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set driver [net_driver [lindex $levels end]]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend levels [[$driver findITerm A] getNet]
  }
  set best_net [lindex $levels 0]
  lassign [pg_measure $clock [dict get $pg_names $clock]] best
  set start $best
  foreach net [lrange $levels 1 end] {
    [$head findITerm A] disconnect
    [$head findITerm A] connect $net
    lassign [pg_measure $clock [dict get $pg_names $clock]] cost
    if {$cost < $best - 0.1} {
      set best $cost
      set best_net $net
    }
  }
  [$head findITerm A] disconnect
  [$head findITerm A] connect $best_net
  pg_measure $clock [dict get $pg_names $clock]
  puts [format "port_skew: chain from %s with %d late registers fed from %s, %s port registers at most %.1f ps off (%.1f before)" \
    $head_name [llength $names] [$best_net getName] $clock $best $start]
}

# The registers are not moved further here. On the compact floorplan every
# group beyond 20 ps after the lift was late (41 groups); feeding a late
# group from higher up loads the upper net and delays all the registers
# below it, and resizing the buffers above them gained nothing on a whole
# estimate of the placement. The closure's port-register step
# (eco_port_skew.tcl) brings them in on the routed database's extraction.
estimate_parasitics -placement

# Report the largest offsets before and after
set after_means [clock_means $clocks]
set failed 0
foreach clock $clocks {
  if {![dict exists $pg_names $clock]} {
    continue
  }
  foreach scene {slow fast} {
    set before_worst 0.0
    set before_name ""
    set after_worst 0.0
    set after_name ""
    foreach name [dict get $pg_names $clock] {
      set offset [expr {abs([dict get $before $name $scene])}]
      if {$offset > $before_worst} {
        set before_worst $offset
        set before_name $name
      }
      set offset [expr {abs([dict get [mean_offsets $name $after_means] $scene])}]
      if {$offset > $after_worst} {
        set after_worst $offset
        set after_name $name
      }
    }
    puts [format "port_skew: %s %s: port registers at most %.1f ps from the mean before (%s), %.1f ps after (%s)" \
      $clock $scene $before_worst $before_name $after_worst $after_name]
    if {$after_worst > 30} {
      incr failed
    }
  }
}
# Leave the verdict to sign-off's clocks check, which judges the routed tree
if {$failed} {
  puts "port_skew: WARNING port registers remain more than 30 ps from the mean"
}

# Clock arrival and port-register procedures, shared by the clock report and
# the ECO's port-register step

# Return {corner ps} for a rising clock edge at a pin, halfway between its
# early and its late arrival
proc rise_arrivals {pin} {
  set early {}
  set late {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\d+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} {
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

# Return the register clock pins of each clock, as {clock pin inst name} by
# instance name; macros are left out
proc clock_registers {clocks} {
  set registers {}
  foreach clock $clocks {
    if {[get_clocks -quiet $clock] eq ""} {
      error "clock $clock is not defined"
    }
    foreach pin [all_registers -clock_pins -clock $clock] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![[$inst getMaster] isBlock]} {
        dict set registers [$inst getName] [list $clock $pin $inst [get_full_name [$pin instance]]]
      }
    }
  }
  return $registers
}

# Return the registers that a list of nets reaches through logic alone,
# forward to loads or backward to drivers; macros and clock gates end a path
proc reached_registers {nets direction registers} {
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
      if {[dict exists $registers [$inst getName]]} {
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

# Return the registers on port paths, as input or output by instance name:
# those that a timed input port reaches through logic alone, and those that
# drive an output port through logic alone. The input ports without a timed
# path are left in ::untimed_inputs.
proc port_registers {registers} {
  # Find registers that an input port reaches through logic alone
  # Clock ports, ports held by case analysis and ports without an input delay
  # start no timed path, so they are left out.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set queue {}
  set untimed {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set timed 0
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      if {[regexp {^\d+ \S+ \S+ \S+ [v^] clk_src} [[$paths next] tag]]} {
        set timed 1
      }
    }
    $paths finish
    if {$name in $clock_ports || $name in {rst_n ring_rst_n}} {
      continue
    } elseif {!$timed} {
      dict set untimed [regsub {\[\d+\]$} $name {[*]}] 1
      continue
    }
    lappend queue [[sta::sta_to_db_port $port] getNet]
  }
  set ::untimed_inputs [dict keys $untimed]
  set port_registers {}
  foreach name [reached_registers $queue forward $registers] {
    dict set port_registers $name input
  }

  # Find registers that drive an output port through logic alone
  # The scan outputs are bounded only by a maximum delay outside shift mode, so
  # they have no budget against the clock mean and sign-off's functional count
  # leaves their registers out, as it does the resets' synchronizer stages.
  set queue {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend queue [[sta::sta_to_db_port $port] getNet]
    }
  }
  foreach name [reached_registers $queue backward $registers] {
    dict set port_registers $name output
  }
  return $port_registers
}

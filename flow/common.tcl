# Shared flow procedures

# Return the synchronizer instance prefixes written at synthesis
proc read_synchronizers {path} {
  set prefixes {}
  set file [open $path]
  foreach line [split [string trim [read $file]] "\n"] {
    lappend prefixes "$line."
  }
  close $file
  if {![llength $prefixes]} {
    error "$path lists no synchronizer"
  }
  return $prefixes
}

proc in_synchronizer {name prefixes} {
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

# Return the name of the port that clocks a net, through buffers and clock gates
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
}

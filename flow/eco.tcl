# ECO on the routed database
#
# Two stages run this script: the closure ECO, which repairs the last setup,
# hold and slew misses of the base build on its own extraction with the
# installed kit, and the kit-update ECO, which also replaces banned cells and
# times with the updated views. Each changes sizes and buffers alone and
# routes the touched nets incrementally.

source $::env(SCRIPTS_DIR)/util.tcl

# Return the pins of an instance with their nets
proc pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}

# Return the placement and connections of every instance, keyed by name
proc snapshot {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [pin_nets $inst]]
  }
  return $state
}

# Print the worst setup and hold slack of every corner, in ps
proc report_corners {stage} {
  puts "eco: slack $stage"
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    puts [format "eco:   %-2s setup %8.1f ps  hold %8.1f ps" $corner $setup $hold]
  }
  report_tns -digits 1
}

# Read the functional constraints against the built tree. The port delays
# count from the registers' mean clock arrival, which the SDC finds as it is
# read, so it is read once the wires have their parasitics.
#
# The flow leaves the test ports free so that its repairs see the shift
# paths. The ECO drops that, as the clock report does, and times the
# functional mode as sign-off does, with the scan enable held low: the shift
# hold checks between flops (QN to SI) are timed in that mode too, while a
# free scan enable would have setup repair chase the clock gates' test
# enable, which no mode of sign-off times at the core period.
proc read_constraints {} {
  unset -nocomplain ::env(TEST_PORTS_FREE)
  set ::clock_tree_built 1
  read_sdc $::env(FUNCTIONAL_SDC)
}

# Read every corner's parasitics from one SPEF
proc read_corner_spef {spef} {
  foreach corner $::env(CORNERS) {
    puts "eco: reading $spef for the $corner corner"
    read_spef -corner $corner $spef
  }
}

# Copy a corner's Liberty for the mode sessions. The clock gate's CLK to GCLK
# arc is conditional on ENA and SE, so OpenSTA passes no edge through a gate
# whose SE is held at 1 and leaves its registers untimed in shift mode; the
# copies drop the condition, as sign-off's views do.
proc mode_libs {corner} {
  if {[dict exists $::mode_libraries $corner]} {
    return [dict get $::mode_libraries $corner]
  }
  set folder $::env(RESULTS_DIR)/mode_views/$corner
  file mkdir $folder
  set libs {}
  foreach lib $::env(${corner}_LIB_FILES) {
    if {![string match *SEQ* [file tail $lib]]} {
      lappend libs $lib
      continue
    }
    set text [exec zcat -f $lib]
    set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    set copy $folder/[file tail [regsub {\.gz$} $lib ""]]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    puts "eco: $copy, $count clock gate conditions dropped"
    lappend libs $copy
  }
  dict set ::mode_libraries $corner $libs
  return $libs
}
set ::mode_libraries {}

# Time modes at every corner, each in a session of its own (flow/eco_mode_timing.tcl),
# on a database and its extraction with the named nets estimated from placement.
# Returns {mode {corner {setup ps hold ps endpoints {pin slack ...}}}}.
proc time_modes {label modes odb spef nets} {
  set folder $::env(RESULTS_DIR)/mode_timing
  file mkdir $folder
  set stem [string map {" " _} $label]
  set nets_file $folder/${stem}_nets.txt
  set file [open $nets_file w]
  puts $file [join $nets "\n"]
  close $file

  # Run every session at once from one shell, which fails if any fails
  set sessions {}
  set script "status=0\n"
  foreach mode $modes {
    foreach corner $::env(CORNERS) {
      set base $folder/${stem}_${mode}_$corner
      set result $base.txt
      file delete -force $result
      set file [open $base.tcl w]
      puts $file [list set mode_name $mode]
      puts $file [list set mode_corner $corner]
      puts $file [list set mode_sdc [dict get $::mode_sdc $mode]]
      puts $file [list set mode_odb $odb]
      puts $file [list set mode_spef $spef]
      puts $file [list set mode_nets $nets_file]
      puts $file [list set mode_result $result]
      puts $file [list set mode_hold_margin $::env(HOLD_SLACK_MARGIN)]
      puts $file [list set mode_libs [mode_libs $corner]]
      close $file
      append script "MODE_SETTINGS='$base.tcl' openroad -exit -no_splash -threads $::mode_threads" \
        " '$::env(FLOW_SCRIPTS)/eco_mode_timing.tcl' > '$base.log' 2>&1 &\n" \
        "pids=\"\$pids \$!\"\n"
      lappend sessions [list $mode $corner $result $base.log]
    }
  }
  append script "for pid in \$pids; do wait \$pid || status=1; done\nexit \$status\n"
  if {[catch {exec sh -c $script} message]} {
    error "eco: a timing session failed (logs in $folder): $message"
  }
  set results {}
  puts "eco: slack by mode $label, each corner in a session of its own"
  foreach session $sessions {
    lassign $session mode corner result log
    if {![file exists $result]} {
      error "eco: the $mode timing session at $corner wrote no result ($log)"
    }
    set file [open $result]
    set setup ""
    set hold ""
    set endpoints {}
    foreach line [split [read $file] "\n"] {
      if {[regexp {^setup (\S+)$} $line -> value]} {
        set setup $value
      } elseif {[regexp {^hold (\S+)$} $line -> value]} {
        set hold $value
      } elseif {[regexp {^endpoint (\S+) (\S+)$} $line -> pin value]} {
        lappend endpoints $pin $value
      } elseif {[string trim $line] ne ""} {
        close $file
        error "eco: unread line in $result: $line"
      }
    }
    close $file
    if {$setup eq "" || $hold eq ""} {
      error "eco: $result has no setup or hold slack"
    }
    dict set results $mode $corner [list setup $setup hold $hold endpoints $endpoints]
    puts [format "eco:   %-5s %-2s setup %8.1f ps  hold %8.1f ps  %d hold endpoints under %s ps" \
      $mode $corner $setup $hold [expr {[llength $endpoints] / 2}] $::env(HOLD_SLACK_MARGIN)]
  }
  return $results
}

# Return the worst setup or hold slack of a mode over every corner
proc mode_worst {results mode side} {
  set worst 1e30
  dict for {corner figures} [dict get $results $mode] {
    set worst [expr {min($worst, [dict get $figures $side])}]
  }
  return $worst
}

# Print the worst paths of every mode and corner that misses; they are in the
# sessions' logs
proc print_misses {label results} {
  set missed 0
  dict for {mode corners} $results {
    dict for {corner figures} $corners {
      if {[dict get $figures setup] < 0 || [dict get $figures hold] < 0} {
        set stem [string map {" " _} $label]
        set file [open $::env(RESULTS_DIR)/mode_timing/${stem}_${mode}_$corner.log]
        puts "eco: worst paths of $mode at $corner $label"
        puts [read $file]
        close $file
        incr missed
      }
    }
  }
  return $missed
}

# Return the hold endpoints of a mode under the margin, with their least
# slack over every corner
proc mode_endpoints {results mode} {
  set endpoints {}
  dict for {corner figures} [dict get $results $mode] {
    foreach {pin slack} [dict get $figures endpoints] {
      if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
        dict set endpoints $pin $slack
      }
    }
  }
  return $endpoints
}

# Keep the shift-mode hold endpoints that the functional mode does not see
# under the margin. The others are the functional repair's, and a buffer
# from both would be a double fix.
proc shift_only {endpoints} {
  set kept {}
  dict for {name slack} $endpoints {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set functional [get_property $pin slack_min]
    if {![string is double -strict $functional] || $functional >= $::env(HOLD_SLACK_MARGIN)} {
      dict set kept $name $slack
    }
  }
  puts "eco: [dict size $kept] of [dict size $endpoints] shift hold endpoints under the margin are shift-only"
  return $kept
}

# Delay shift-mode hold endpoints under the margin by buffers in front of
# their pins. Functional setup at the pin is guarded: an endpoint whose
# functional setup slack cannot take the buffers is left and reported.
# The main session times the functional mode, in which the scan inputs are
# constant, so the count comes from the buffer's fast-corner delay
# (BUFx2_ASAP7_75t_R, about 13 ps at FF).
# Give the largest buffer to each buffer of the scan-enable tree that drives
# at least the given number of pins. The closure's constraints hold scan_en
# by case analysis, so repair_design never sees the slew of its constant
# nets, while sign-off checks slew in every mode: the derivative's closed
# database had 35 scan-enable pins over the 320 ps limit on one net of 84
# loads behind a BUFx10. Resizing keeps the loads' wires, and builds no
# buffer tree from the guides, which stops the resizer on a closed database
# (RSZ-0074).
proc size_test_port_buffers {fanout} {
  set block [ord::get_db_block]
  set master BUFx24_ASAP7_75t_L
  set nets [list [[sta::sta_to_db_port [get_ports scan_en]] getNet]]
  set seen {}
  set sized 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set loads 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      if {$loads >= $fanout && ![string match BUFx24_* [[$inst getMaster] getName]]} {
        puts "eco: scan-enable buffer [$inst getName] ([[$inst getMaster] getName], $loads loads) to $master"
        replace_cell [sta::find_instance [$inst getName]] $master
        incr sized
      }
      lappend nets $output
    }
  }
  puts "eco: $sized scan-enable buffers sized up"
}

# Return the nets of the scan-enable tree, from the port through its buffers
proc test_port_nets {} {
  set nets [list [[sta::sta_to_db_port [get_ports scan_en]] getNet]]
  set seen {}
  set tree {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend tree $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $tree
}

# Return the worst slew of a pin over every loaded corner, in ps
proc pin_slew {pin} {
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach scene [sta::scenes] {
      foreach edge {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list $scene] max 0 1])}]
      }
    }
  }
  return $slew
}

# Return each load pin of a net with its slew and its cell's middle in um
proc net_loads {net} {
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach pin [get_pins -quiet -of_objects [sta::find_net [$net getName]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    lappend loads [list $pin [pin_slew $pin] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
  }
  return $loads
}

# Halve a list of loads across the longer side of their box until each part
# holds at most the given count
proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 2}]
  set ys [lmap load $loads {lindex $load 3}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 2 : 3}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_loads [lrange $sorted $half end] $size]
}

# Return the scan-enable nets with a load over the given slew, each with its
# loads, and print the worst. Nets named in the dictionary estimated are
# judged against the second slew instead.
proc test_port_misses {label limit {estimated {}} {target 0}} {
  set misses {}
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach net [test_port_nets] {
    set bound [expr {[dict exists $estimated [$net getName]] ? $target : $limit}]
    set loads [net_loads $net]
    set net_over 0
    foreach load $loads {
      lassign $load pin slew
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $bound} {
        incr net_over
      }
    }
    if {$net_over} {
      incr over $net_over
      dict set misses [$net getName] $loads
    }
  }
  puts [format "eco: scan-enable slew %s: worst %.1f ps (%s), %d pins on %d nets over %.1f ps%s" \
    $label $worst $worst_pin $over [dict size $misses] $limit \
    [expr {[dict size $estimated] ? [format " (%.1f ps on %d estimated nets)" $target [dict size $estimated]] : ""}]]
  return $misses
}

# Split the loads of each scan-enable net with a load pin over the given slew
# (ps) into groups of at most the given count, each behind a new buffer at its
# middle. The nets that the split changes are then estimated from placement,
# which read about half the extracted slew on these nets in compact-4 (198
# against 361 ps on the same net), so they are split again, for up to four
# passes, while a load reads over the lower target.
# The closure's constraints hold scan_en by case analysis, so repair_design
# never sees these nets, while sign-off checks slew in every mode: on the
# derivative's closed database 27 to 31 scan-enable pins were up to 53 ps over
# the 320 ps limit, on nets whose slew comes mostly from their wires, so a
# larger driver did not bring them under it. The case analysis is lifted for
# the measure only. insert_buffer builds no tree from the guides, which stops
# the resizer on a closed database (RSZ-0074).
proc split_test_port_nets {limit target size} {
  set port [get_ports scan_en]
  unset_case_analysis $port
  set added 0
  set estimated {}
  for {set split 1} {$split <= 4} {incr split} {
    set misses [test_port_misses "before split $split" $limit $estimated $target]
    if {![dict size $misses]} {
      break
    }
    dict for {name loads} $misses {
      if {[llength $loads] < 2} {
        puts "eco: scan-enable net $name has one load, left as it is"
        continue
      }
      set groups [split_loads $loads [expr {min($size, ([llength $loads] + 1) / 2)}]]
      puts "eco: scan-enable net $name, [llength $loads] loads in [llength $groups] groups"
      dict set estimated $name 1
      foreach group $groups {
        set pins [lmap load $group {lindex $load 0}]
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 3}]] / [llength $group]}]
        insert_buffer -buffer_cell $::env(ECO_TEST_PORT_BUFFER) -net [sta::find_net $name] -load_pins $pins \
          -location [list $x $y] -buffer_name test_port_buffer_ -net_name test_port_net_
        dict set estimated [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getName] 1
        incr added
      }
    }
  }
  test_port_misses "after $added buffers" $limit $estimated $target
  set_case_analysis 0 $port
}

proc repair_shift_hold {endpoints setup_margin} {
  set added 0
  set left 0
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  dict for {name slack} $endpoints {
    set need [expr {$::env(HOLD_SLACK_MARGIN) - $slack}]
    set count [expr {max(1, int(ceil($need / 12.0)))}]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "eco: shift hold endpoint $name is not in the design any more"
      continue
    }
    set functional [get_property $pin slack_max]
    if {![string is double -strict $functional]} {
      set functional 1e30
    }
    if {$functional < $setup_margin + 30.0 * $count} {
      puts [format "eco: shift hold at %s (%.1f ps) left, functional setup there has %.1f ps" $name $slack $functional]
      incr left
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
        -buffer_name shift_hold_buffer_ -net_name shift_hold_net_
      incr added
    }
    puts [format "eco: shift hold at %s (%.1f ps) gets %d buffers, functional setup there %.1f ps" \
      $name $slack $count $functional]
  }
  puts "eco: $added shift hold buffers added, $left endpoints left"
  return $left
}

# Remove the wires of the named nets, so that the router connects them again
proc destroy_wires {block names} {
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Return the family, drive, drive suffix and Vt of a cell name
proc cell_fields {name} {
  if {![regexp {^([A-Z0-9]+)x(p?[0-9]+(?:p[0-9]+)?)([A-Za-z]*)_ASAP7_75t_(SL|L|R)$} $name \
        -> family drive suffix vt]} {
    return {}
  }
  if {[string index $drive 0] eq "p"} {
    set strength [expr {double("0.[string range $drive 1 end]")}]
  } else {
    set strength [expr {double([string map {p .} $drive])}]
  }
  return [list $family $strength $suffix $vt]
}

# Return the master of a cell name, or fail
proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

# Return the allowed cell of the same family, function and Vt with the least
# drive of x1 or more
proc allowed_twin {name banned} {
  lassign [cell_fields $name] family strength suffix vt
  set cell [sta::find_liberty_cell $name]
  set best ""
  set best_strength 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set candidate [$master getName]
      set fields [cell_fields $candidate]
      if {![llength $fields] || [lsearch -exact $banned $candidate] >= 0} {
        continue
      }
      lassign $fields other_family other_strength other_suffix other_vt
      if {$other_family ne $family || $other_vt ne $vt || $other_strength < 1.0} {
        continue
      }
      set other_cell [sta::find_liberty_cell $candidate]
      if {$other_cell eq "NULL" || ![sta::equiv_cells $cell $other_cell]} {
        continue
      }
      if {$best eq "" || $other_strength < $best_strength} {
        set best $candidate
        set best_strength $other_strength
      }
    }
  }
  return $best
}

# Return the truth table of a Liberty function over the given pins
proc truth_table {function pins} {
  set table {}
  set rows [expr {1 << [llength $pins]}]
  for {set row 0} {$row < $rows} {incr row} {
    set term [string map {* && + ||} $function]
    foreach pin $pins bit [lrange [split [format %0*b [llength $pins] $row] ""] 0 end] {
      regsub -all "\\m$pin\\M" $term $bit term
    }
    lappend table [expr $term]
  }
  return $table
}

# Check a banned cell's output function before its gates are built
proc expect_function {name pin pins function} {
  set port [[sta::find_liberty_cell $name] find_liberty_port $pin]
  if {[truth_table [$port function] $pins] ne [truth_table $function $pins]} {
    error "eco: $name/$pin is [$port function], not $function, so no gate network is built for it"
  }
}

# Add a cell at a place, connected pin by pin
proc add_gate {block name master location connections} {
  set inst [odb::dbInst_create $block [find_master $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# Return a new net
proc add_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  return $net
}

# Replace a full or half adder by allowed gates with the functions of its
# inverted outputs (CON, SN)
proc replace_adder {block inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [cell_fields $master] family strength suffix vt
  set tail _ASAP7_75t_$vt
  set location [$inst getLocation]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  foreach pin {A B} {
    if {![dict exists $nets $pin]} {
      error "eco: $name has no net on $pin"
    }
  }
  set a [dict get $nets A]
  set b [dict get $nets B]
  odb::dbInst_destroy $inst
  set added 0
  if {$family eq "FA"} {
    expect_function $master SN {A B CI} "(A*B*!CI)+(A*!B*CI)+(!A*B*CI)+(!A*!B*!CI)"
    expect_function $master CON {A B CI} "(!A*!B)+(!A*!CI)+(!B*!CI)"
    set ci [dict get $nets CI]
    if {[dict exists $nets SN]} {
      set half [add_net $block ${name}_eco_sum]
      add_gate $block ${name}_eco_xor XOR2x1$tail $location [list A $a B $b Y $half]
      add_gate $block ${name}_eco_xnor XNOR2x1$tail $location [list A $half B $ci Y [dict get $nets SN]]
      incr added 2
    }
    if {[dict exists $nets CON]} {
      set carry [add_net $block ${name}_eco_carry]
      add_gate $block ${name}_eco_maj MAJx2$tail $location [list A $a B $b C $ci Y $carry]
      add_gate $block ${name}_eco_inv INVx1$tail $location [list A $carry Y [dict get $nets CON]]
      incr added 2
    }
  } else {
    expect_function $master SN {A B} "(A*B)+(!A*!B)"
    expect_function $master CON {A B} "(!A)+(!B)"
    if {[dict exists $nets SN]} {
      add_gate $block ${name}_eco_xnor XNOR2x1$tail $location [list A $a B $b Y [dict get $nets SN]]
      incr added
    }
    if {[dict exists $nets CON]} {
      add_gate $block ${name}_eco_nand NAND2x1$tail $location [list A $a B $b Y [dict get $nets CON]]
      incr added
    }
  }
  return $added
}

# Replace every banned instance by allowed cells
proc replace_banned {block banned} {
  set swapped 0
  set adders 0
  set gates 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $banned $master] < 0} {
      continue
    }
    set family [lindex [cell_fields $master] 0]
    if {$family eq "FA" || $family eq "HA"} {
      incr gates [replace_adder $block $inst]
      incr adders
      continue
    }
    set twin [allowed_twin $master $banned]
    if {$twin eq ""} {
      error "eco: no allowed cell replaces [$inst getName] ($master)"
    }
    if {![$inst swapMaster [find_master $twin]]} {
      error "eco: [$inst getName] does not take $twin"
    }
    incr swapped
  }
  puts "eco: $swapped banned cells swapped for a larger drive, $adders adders replaced by $gates gates"
}

# Count the instances of banned cells
proc count_banned {block banned} {
  set count 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $banned [[$inst getMaster] getName]] >= 0} {
      incr count
    }
  }
  return $count
}

# Read the kit's views and the routed design
source $::env(SCRIPTS_DIR)/read_liberty.tcl
puts "eco: reading $::env(ECO_ODB)"
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# The closure ECO bans no cell, so it names no list
set banned {}
if {[env_var_exists_and_non_empty BANNED_CELLS]} {
  set file [open $::env(BANNED_CELLS)]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne ""} {
      lappend banned [string trim $line]
    }
  }
  close $file
}
puts "eco: [llength $banned] banned cells, [count_banned $block $banned] banned instances in the start database"

set step ""
if {[info exists ::env(ECO_STEP)]} {
  set step $::env(ECO_STEP)
}

# Extract the start database with the kit's rules in a session of its own,
# because extraction drops the router's patches from the database
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  puts "eco: wrote $::env(ECO_SPEF)"
  read_corner_spef $::env(ECO_SPEF)
  read_constraints
  report_corners "before the ECO, extracted with the kit's rules"
  exit
}

# Replace the banned cells alone, for a test on a planted copy
if {$step eq "replace"} {
  replace_banned $block $banned
  set left [count_banned $block $banned]
  puts "eco: $left banned instances left"
  write_db $::env(ECO_OUT)
  puts "eco: wrote $::env(ECO_OUT)"
  exit
}

# Check the input placement, so that a later failure is the ECO's own
check_placement

# Read the start database's extraction, else estimate from global routes
set spef ""
if {[info exists ::env(ECO_SPEF)] && [file exists $::env(ECO_SPEF)]} {
  set spef $::env(ECO_SPEF)
  read_corner_spef $spef
  read_constraints
  report_corners "before the ECO, extracted with the kit's rules"
}

# Time both modes at every corner as sign-off does, one corner a session
set ::mode_sdc [dict create func $::env(FUNCTIONAL_SDC) shift $::env(ECO_SHIFT_SDC)]
set ::mode_threads [expr {max(1, $::env(NUM_CORES) / 4)}]
if {$spef eq ""} {
  error "eco: the modes are timed on the start database's extraction, and there is none"
}
set modes_before [time_modes "before the ECO" {func shift} $::env(ECO_ODB) $spef {}]
set shift_endpoints [shift_only [mode_endpoints $modes_before shift]]

# Take out the filler, so that new and resized cells find room
remove_fillers

# Changed nets are estimated from their global routes, or with
# ECO_ESTIMATE=placement from their placement. On the closed database the
# resizer cannot build trees from global routes (RSZ-0074). Its guides date
# from before the closure's detailed route, which gave the new cells their
# access points, and where such a pin straddles a GCell row the guide ends
# one GCell from the access point. A fresh global route gives the routed
# nets no route at all, so a net whose pins share one GCell on two layers
# fails too.
set ::eco_estimate global_routing
if {[env_var_exists_and_non_empty ECO_ESTIMATE]} {
  set ::eco_estimate $::env(ECO_ESTIMATE)
}

# Guides are normally kept in the database. Without them, route the whole
# design globally, so that the changed nets are routed against real usage.
if {![grt::have_routes]} {
  puts "eco: the database holds no global routes, so the design is routed globally first"
  global_route
} elseif {[env_var_exists_and_non_empty ECO_GLOBAL_ROUTE]} {
  puts "eco: the design is routed globally afresh"
  global_route -resistance_aware -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/6_eco_start_congestion.rpt
}
global_route -start_incremental

# Changed nets are estimated from their global routes. Without the
# extraction every net is, and slack then reads several tens of ps off.
if {$spef eq ""} {
  puts "eco: no extraction of the start database, so timing rests on global-route estimates"
  estimate_parasitics -global_routing
  read_constraints
  report_corners "before the ECO, on global-route estimates"
} else {
  est::set_parasitics_src $::eco_estimate
}

# Record the design before any change, and each net's pins
set before [snapshot $block]
set ::before_pins {}
dict for {name entry} $before {
  foreach {pin net} [lindex $entry 3] {
    dict lappend ::before_pins $net $name/$pin
  }
}

# Return whether a net's pins differ from the start. A net whose cells were
# only resized keeps its start extraction, because its wires are routed
# again along the same path; a placement estimate of a clock trunk reads tens
# of ps off its extraction.
proc pins_changed {block net_name} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![dict exists $::before_pins $net_name]} {
    return 1
  }
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
  expr {[lsort $pins] ne [lsort [dict get $::before_pins $net_name]]}
}

# Replace the banned cells
replace_banned $block $banned
if {[count_banned $block $banned]} {
  error "eco: banned instances are left after replacement"
}

# Bring the port registers back within reach of their clock's mean
if {[env_var_exists_and_non_empty ECO_PORT_SKEW]} {
  if {$spef eq ""} {
    error "eco: the port-register step needs the start database's extraction"
  }
  source $::env(FLOW_SCRIPTS)/eco_port_skew.tcl
}

# Pad and guard the legalizer as the flow's own steps do
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(FLOW_SCRIPTS)/padding.tcl
source $::env(FLOW_SCRIPTS)/guard_legalizer.tcl

# Repair by sizing and buffering alone. Legalization can move a repair cell
# far, off the macro row above all, so later rounds repair what the
# previous legalization broke.
# The margins (ECO_SETUP_MARGIN in ps, ECO_SLEW_MARGIN and ECO_CAP_MARGIN in
# percent) leave room for the change that routing the touched nets brings.
set repair_args {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose}
set setup_margin $::env(SETUP_SLACK_MARGIN)
if {[env_var_exists_and_non_empty ECO_SETUP_MARGIN]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
set design_args {}
append_env_var design_args ECO_SLEW_MARGIN -slew_margin 1
append_env_var design_args ECO_CAP_MARGIN -cap_margin 1
set rounds 4
for {set round 1} {$round <= $rounds} {incr round} {
  repair_design {*}$design_args
  repair_timing -setup -setup_margin $setup_margin {*}$repair_args
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$repair_args
  repair_shift_hold $shift_endpoints $setup_margin
  if {[env_var_exists_and_non_empty ECO_TEST_PORT_FANOUT]} {
    size_test_port_buffers $::env(ECO_TEST_PORT_FANOUT)
  }
  if {[env_var_exists_and_non_empty ECO_TEST_PORT_SLEW]} {
    split_test_port_nets $::env(ECO_TEST_PORT_SLEW) $::env(ECO_TEST_PORT_TARGET) $::env(ECO_TEST_PORT_GROUP)
  }

  # Lock every cell that the ECO left as it was
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # Legalize the new and resized cells alone
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Collect every net whose pins changed or moved
  set touched {}
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
      foreach {pin net} [lindex [dict get $before $name] 3] {
        dict set touched $net 1
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set pins [pin_nets $inst]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location orient old_pins
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]
          && $orient eq [$inst getOrient] && $old_pins eq $pins} {
        continue
      }
      foreach {pin net} $old_pins {
        dict set touched $net 1
      }
    }
    foreach {pin net} $pins {
      dict set touched $net 1
    }
  }

  # Estimate the nets whose pins changed again at their legal places. Clock
  # nets, which only the port-register step changes, are estimated from
  # placement as in that step.
  set clock_nets {}
  set estimated_nets {}
  foreach name [dict keys $touched] {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq "" || ![pins_changed $block $name]} {
      continue
    }
    lappend estimated_nets $name
    if {[[$block findNet $name] getSigType] eq "CLOCK"} {
      lappend clock_nets $net
    } else {
      est::estimate_parasitic_net $net
    }
  }
  est::set_parasitics_src placement
  foreach net $clock_nets {
    est::estimate_parasitic_net $net
  }
  est::set_parasitics_src $::eco_estimate
  sta::delays_invalid
  report_corners "after repair round $round"

  # Time shift mode on the round's placement, from the start extraction and
  # the touched nets' placement estimates
  write_db $::env(RESULTS_DIR)/6_0_round.odb
  set modes_round [time_modes "after repair round $round" {shift} $::env(RESULTS_DIR)/6_0_round.odb \
    $spef $estimated_nets]
  file delete $::env(RESULTS_DIR)/6_0_round.odb
  set shift_endpoints [shift_only [mode_endpoints $modes_round shift]]
  set functional_met [expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0}]
  set shift_met [expr {[mode_worst $modes_round shift setup] >= 0 && [mode_worst $modes_round shift hold] >= 0}]
  if {$functional_met && $shift_met && ![dict size $shift_endpoints]} {
    break
  }
}

# Stop on a mode that misses after the last round
if {!$functional_met} {
  report_checks -path_delay min_max -format full_clock_expanded -fields {slew cap} -digits 1
}
if {!$shift_met} {
  print_misses "after repair round [expr {min($round, $rounds)}]" $modes_round
}
if {!$functional_met || !$shift_met} {
  error "eco: slack is negative after the last repair round (functional met $functional_met, shift met $shift_met)"
}

# Count the changed instances
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$location ne [$inst getLocation]} {
    incr moved
  }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
set changed [expr {$added + $removed + $resized + $moved}]
puts "eco: $changed instances changed ($added added, $removed removed, $resized resized, $moved moved)"

# Route the touched nets globally without their old wires
puts "eco: wires removed from [destroy_wires $block [dict keys $touched]] of [dict size $touched] touched nets"
# A fresh session's incremental router can end with a little overflow where
# the new buffers crowd a channel mouth; the detailed router clears that, and
# the report names the places
global_route -end_incremental -resistance_aware -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt
if {$spef eq ""} {
  estimate_parasitics -global_routing
  report_corners "after repair, on global-route estimates"
}

# Keep the repaired design, so that its checks can run without the router
write_db $::env(RESULTS_DIR)/6_0_repaired.odb
puts "eco: wrote $::env(RESULTS_DIR)/6_0_repaired.odb"
if {$step eq "repair"} {
  exit
}

# Route with the flow's settings. ECO_ROUTE_ITERATIONS caps the count of
# search and repair iterations (the router's end iteration counts from 0); it
# is unset for a full run.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
if {[env_var_exists_and_non_empty ECO_ROUTE_ITERATIONS]} {
  lappend route_args -droute_end_iter [expr {$::env(ECO_ROUTE_ITERATIONS) - 1}]
}
lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt

# The router needs about 25 GB on this block, so it waits up to an hour for
# 28 GB of free memory, as when a sign-off run shares the machine
proc available_memory {} {
  set meminfo [open /proc/meminfo]
  regexp {MemAvailable:\s+(\d+)} [read $meminfo] -> available
  close $meminfo
  return [expr {$available / 1048576.0}]
}
set waited 0
while {[available_memory] < 28} {
  if {$waited >= 60} {
    error "eco: detailed routing needs 28 GB of free memory"
  }
  if {$waited == 0} {
    puts [format "eco: %.1f GB of memory available, waiting for 28" [available_memory]]
  }
  after 60000
  incr waited
}
puts [format "eco: %.1f GB of memory available after %d min" [available_memory] $waited]

# The tree's nets carry the non-default rule of double spacing (CTS_NDR_*).
# Read back from a routed database, their pin shapes on M1 and M2 break that
# rule against the cells' own shapes and the rails, though they meet the
# technology's rules: a fresh router on the unchanged routed database of
# ORFS's own gcd reported 4 such markers, all on clknet_0_clk, and 0 with the
# rule taken off. On closure-2 the router reported 1,378 of them and spent
# an hour on them without a change. A net whose wires the ECO keeps therefore
# loses the rule, and a net that is routed anew keeps it.
set ndr_dropped 0
set ndr_kept 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_dropped
  } else {
    incr ndr_kept
  }
}
puts "eco: non-default rule taken off $ndr_dropped routed nets, kept on $ndr_kept nets routed anew"

# The router can stop with DRT-1231 on a pin of a net that the ECO did not
# touch. The base route left that net's wire split square on the pin exactly
# at the edge of one of its workers (the long M2 scan-enable pin of SDFHx1).
# Read back, the wire end brings the pin into the worker across the edge,
# which holds none of the pin's access points. Remove that net's wire and
# route again; the routing done so far stays in the database.
set attempt 1
while {1} {
  puts "eco: detailed route, attempt $attempt"
  set start [clock seconds]
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
  puts "eco: detailed route took [expr {([clock seconds] - $start) / 60.0}] min"
  if {!$failed} {
    break
  }
  set nets {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  if {![llength $nets] || $attempt == 6} {
    error "eco: detailed route failed: $message"
  }
  puts "eco: wires removed from [destroy_wires $block $nets] nets without pin access"
  incr attempt
}
puts "eco: [drt::detailed_route_num_drvs] routing violations left"

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the variant before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"

# Time the routed result on its own extraction with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_fill.spef
read_corner_spef $::env(RESULTS_DIR)/6_1_fill.spef
report_corners "after the ECO, extracted with the kit's rules"
if {[env_var_exists_and_non_empty ECO_TEST_PORT_SLEW]} {
  unset_case_analysis [get_ports scan_en]
  test_port_misses "after the ECO, extracted" $::env(ECO_TEST_PORT_SLEW)
  set_case_analysis 0 [get_ports scan_en]
}
puts "eco: $changed instances changed ($added added, $removed removed, $resized resized, $moved moved)"
puts "eco: [count_banned $block $banned] banned instances left"

# Time both modes at every corner on the routed result, and compare
set modes_after [time_modes "after the ECO" {func shift} $::env(RESULTS_DIR)/6_1_fill.odb \
  $::env(RESULTS_DIR)/6_1_fill.spef {}]
puts "eco: slack by mode and corner, before and after the ECO (ps)"
foreach mode {func shift} {
  foreach corner $::env(CORNERS) {
    set before [dict get $modes_before $mode $corner]
    set after [dict get $modes_after $mode $corner]
    puts [format "eco:   %-5s %-2s setup %8.1f -> %8.1f   hold %8.1f -> %8.1f" $mode $corner \
      [dict get $before setup] [dict get $after setup] [dict get $before hold] [dict get $after hold]]
  }
}
# With ECO_NEXT_PASS set, a miss after routing is left to a second pass that
# starts from this result and its own extraction
if {[print_misses "after the ECO" $modes_after]} {
  if {[env_var_exists_and_non_empty ECO_NEXT_PASS]} {
    puts "eco: slack is negative after routing, left to the next pass"
  } else {
    error "eco: slack is negative after routing"
  }
}

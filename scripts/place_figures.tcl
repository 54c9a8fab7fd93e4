# Placement figures: cell counts, utilization and threshold-voltage mix

# Run in the flow's environment (make place-figures); reads 3_place.odb unless
# CHECK_ODB names another database.
set design $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set design $::env(CHECK_ODB)
}
puts "place_figures: reading $design"
read_db $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells by kind and threshold voltage
set cells 0
set taps 0
set fill 0
set macros 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set flavours [dict create SLVT 0 LVT 0 RVT 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match "CORE_SPACER" [$master getType]] || [string match FILL* $name] || [string match DECAP* $name]} {
    incr fill
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
      dict incr flavours [dict get {SL SLVT L LVT R RVT} $flavour]
    } else {
      error "place_figures: cell $name has no threshold-voltage suffix"
    }
  }
}
if {$cells == 0 || $macros != 11} {
  error "place_figures: found $cells cells and $macros macros, expected cells and 11 macros"
}

# Utilization counts cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * [dict get $flavours SLVT] / $cells}]

puts [format "place_figures: cells %d, taps %d, macros %d, placed instances %d" $cells $taps $macros [expr {$cells + $macros}]]
puts [format "place_figures: cell area %.0f um2, macro area %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "place_figures: utilization %.1f%%" $utilization]
dict for {flavour count} $flavours {
  puts [format "place_figures: %s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}

# Hold the SLVT share to the specification's limit
if {$slvt_share > 32.0} {
  puts [format "place_figures: FAIL SLVT share %.1f%% is over 32%%" $slvt_share]
  exit 1
}
puts "place_figures: PASS"

# Worst setup paths at the slow corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the database
set design $::env(TIMING_ODB)
puts "setup_report: reading $design"
read_db $design
set block [ord::get_db_block]

# Read the functional constraints as sign-off does, with the scan ports held
# off. The clocks are propagated once the database holds a clock tree.
unset -nocomplain ::env(TEST_PORTS_FREE)
set ::clock_tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set ::clock_tree_built 1
    break
  }
}
read_sdc $::env(FUNCTIONAL_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
puts "setup_report: wires estimated from placement, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"

# Report the worst slack and the total of negative slack, in ps
set period [get_property [get_clocks clk] period]
set worst [sta::format_time [sta::worst_slack_cmd max] 1]
set total [sta::format_time [sta::total_negative_slack_cmd max] 1]
puts [format "setup_report: setup at slow: worst %s ps (%+.1f%% of the clk period), total %s ps" \
  $worst [expr {100.0 * $worst / $period}] $total]

# Group the failing endpoints by unit
tee -quiet -variable endpoints {report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0 -format end}
set units {}
set failing 0
foreach line [split $endpoints "\n"] {
  if {![regexp {^(\S+)\s.*\s(-[0-9.]+) \(VIOLATED\)$} [string trim $line] -> name slack]} {
    continue
  }
  incr failing
  regsub {^(g_marcher\[\d+\]|u_bank_xbar\.g_arbiter\[\d+\]|[^./]+)[./].*$} [string map {\\ ""} $name] {\1} unit
  if {[dict exists $units $unit]} {
    lassign [dict get $units $unit] count low
    dict set units $unit [list [incr count] [expr {min($low, $slack)}]]
  } else {
    dict set units $unit [list 1 $slack]
  }
}
puts "setup_report: $failing endpoints failing"
foreach {unit figures} [lsort -stride 2 -real -index {1 1} $units] {
  lassign $figures count low
  puts [format "setup_report: %-28s %6d endpoints failing, worst %7.1f ps" $unit $count $low]
}

# Show the worst endpoints and the worst path in full
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -path_group clk -fields {fanout cap slew} -digits 1

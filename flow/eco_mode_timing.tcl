# One mode at one corner, timed in a session of its own
#
# The port budgets count from the registers' mean clock arrival, which the
# SDC finds for the corner that is loaded. With several corners in one
# session the fast corner's port paths would be timed against the slow
# corner's reference register, so each corner gets its own session, as in
# sign-off.

# Read the session's settings, the corner's views and the database
source $::env(MODE_SETTINGS)
define_corners $mode_corner
foreach lib $mode_libs {
  read_liberty -corner $mode_corner $lib
}
read_db $mode_odb
source $::env(LAYER_PARASITICS_FILE)

# Estimate every net from placement first: the single-net estimate below
# crashes in a session that has not estimated before. The extraction then
# replaces the estimate of every net it holds.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
read_spef $mode_spef

# Estimate the nets that changed since the extraction from their placement
set estimated 0
if {$mode_nets ne ""} {
  set file [open $mode_nets]
  set names [split [string trim [read $file]] "\n"]
  close $file
  est::set_parasitics_src placement
  foreach name $names {
    set net [sta::find_net $name]
    if {$net ne "NULL" && $net ne ""} {
      est::estimate_parasitic_net $net
      incr estimated
    }
  }
}

# Read the mode's constraints against the built tree
unset -nocomplain ::env(TEST_PORTS_FREE)
set ::clock_tree_built 1
read_sdc $mode_sdc

# Write the worst slacks and the hold endpoints under the margin, in ps
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set margin $mode_hold_margin
set result [open $mode_result w]
puts $result "setup [format %.2f $setup]"
puts $result "hold [format %.2f $hold]"
set endpoints 0
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
  puts $result "endpoint [get_full_name [$path pin]] [format %.2f [expr {[$path slack] * 1e12}]]"
  incr endpoints
}
close $result
puts [format "mode_timing: %s %s, %d nets estimated: setup %.1f ps, hold %.1f ps, %d hold endpoints under %s ps" \
  $mode_name $mode_corner $estimated $setup $hold $endpoints $margin]

# Print the worst path of a side that misses
if {$setup < 0} {
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1
}
if {$hold < 0} {
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1
}

# Static IR drop for the views

# Run in the flow's environment from make views when sign-off has no drop
# report of this database, with VIEW_ODB, VIEW_SPEF, VIEW_DIR and VIEW_WORK
# set. Cell power comes from OpenSTA's default activity, since no workload
# runs here, and each macro adds the specification's 3 mW (256x128) or 2 mW
# (256x64). The sources are the bump feed points of signoff/rce.bumps.toml,
# or of the bump model that VIEW_BUMPS names.
source $::env(PROJECT_DIR)/scripts/views_liberty.tcl
set supply 0.63
set limit_pct 2.0
file mkdir $::env(VIEW_DIR)/ir $::env(VIEW_WORK)

# Load the slow corner
puts "views_ir: reading $::env(VIEW_ODB)"
read_corner_liberty SS $::env(VIEW_WORK)/liberty
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
unset -nocomplain ::env(TEST_PORTS_FREE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/rce_func.sdc
source $::env(PROJECT_DIR)/flow/layer_rc.tcl

# Load the macros with the specification's power
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 3.0e-3
  } elseif {$master eq "fakeram_256x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 2.0e-3
  }
}

# Read the bump feed points of each rail
set bumps $::env(PROJECT_DIR)/signoff/rce.bumps.toml
if {[info exists ::env(VIEW_BUMPS)]} {
  set bumps $::env(VIEW_BUMPS)
}
puts "views_ir: feed points from $bumps"
set file [open $bumps]
set net ""
set points [dict create VDD {} VSS {}]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(VDD|VSS) = \[} $line -> name]} {
    set net $name
  } elseif {[regexp {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $line -> x y]} {
    dict lappend points $net [list $x $y]
  }
}
close $file

# Solve each rail from its bump points
set failures 0
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  if {![llength [dict get $points $net]]} {
    error "$bumps gives no feed point for $net"
  }
  set sources $::env(VIEW_WORK)/$net.vsrc
  set file [open $sources w]
  foreach point [dict get $points $net] {
    puts $file "[lindex $point 0], [lindex $point 1], 1.6, $volts"
  }
  close $file
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  set voltages $::env(VIEW_WORK)/$net.voltage.csv
  set report $::env(VIEW_DIR)/ir/rce_$net.rpt
  tee -file $report [list analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages]
  set worst 0.0
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $file
  set pct [expr {100.0 * $worst / $supply}]
  set summary [format "views_ir: %s worst drop %.2f mV, %.2f%% of %.2f V, %d feed points" \
    $net [expr {1000.0 * $worst}] $pct $supply [llength [dict get $points $net]]]
  set file [open $report a]
  puts $file $summary
  close $file
  puts $summary
  if {$pct > $limit_pct} {
    incr failures
  }
}
if {$failures} {
  puts "views_ir: over $limit_pct% on $failures rails"
}

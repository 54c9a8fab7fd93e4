# Static IR drop estimate on the placed design

# Run in the flow's environment (make ir-estimate). The grid's M9 straps are
# block pins, and analyze_power_grid feeds a net at its block pins before any
# bump model, so every M9 strap is a feed point here and the figure leaves out
# the spreading from the bumps that sign-off's drop check models. It loads
# the macros at 3 mW per 256x128 and 2 mW per 256x64. Standard cells take the
# power that OpenSTA gives at its default activity, since no workload has run
# on a placed netlist yet. MACROS_ONLY=1 sets every cell's activity to zero,
# which leaves the macro row's own drop with cell leakage.
set design $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set design $::env(CHECK_ODB)
}
set limit_pct 2.0
set supply 0.63

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
puts "ir_estimate: reading $design"
read_db $design
read_sdc $::env(PROJECT_DIR)/constraints/rce_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_DIR)/flow/layer_rc.tcl
estimate_parasitics -placement

# Load the macros with the specification's power
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 3.0e-3 -corner slow
  } elseif {$master eq "fakeram_256x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 2.0e-3 -corner slow
  }
}
if {[info exists ::env(MACROS_ONLY)] && $::env(MACROS_ONLY)} {
  puts "ir_estimate: cell activity set to zero"
  set_power_activity -global -activity 0.0
  set_power_activity -input -activity 0.0
  foreach clock [all_clocks] {
    set_power_activity -clock [get_name $clock] -activity 0.0
  }
}
report_power -corner slow

# Feed each rail at its M9 block pins (the bump settings apply only without them)
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16
set failures 0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}] -corner slow
  analyze_power_grid -net $net -corner slow -source_type BUMPS -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
  set worst 0.0
  set file [open $::env(REPORTS_DIR)/ir_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $file
  set pct [expr {100.0 * $worst / $supply}]
  puts [format "ir_estimate: %s worst drop %.2f mV, %.2f%% of %.2f V" $net [expr {1000.0 * $worst}] $pct $supply]
  if {$pct > $limit_pct} {
    incr failures
  }
}
if {$failures} {
  puts "ir_estimate: FAIL over $limit_pct%"
  exit 1
}
puts "ir_estimate: PASS"

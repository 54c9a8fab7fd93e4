# Scan flop replacement

source $::env(FLOW_SCRIPTS)/common.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set synchronizers [read_synchronizers $::env(RESULTS_DIR)/synchronizers.txt]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "port scan_en has no net"
}

# Replace every flop outside the synchronizers by its scan twin
set replaced 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match DFF* $name]} {
    continue
  }
  if {[in_synchronizer [$inst getName] $synchronizers]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> drive suffix]} {
    error "[$inst getName] is a $name, which has no scan twin"
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    error "no master SDFHx${drive}_$suffix"
  }

  # Rebuild the flop under its own name, since swapMaster needs equal pin lists
  set instance_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $instance_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}
puts "Scan replacement: $replaced flops replaced, $kept synchronizer flops kept"
if {!$replaced} {
  error "no flop was replaced by a scan flop"
}

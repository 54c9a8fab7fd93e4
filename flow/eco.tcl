# Timing ECO on the routed database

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

# Report worst setup and hold slack and the total negative slack
proc report_slack {stage} {
  puts "eco: $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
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

# Read the routed design
source $::env(SCRIPTS_DIR)/read_liberty.tcl
puts "eco: reading $::env(ECO_ODB)"
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)

# Check the input placement, so that a later failure is the ECO's own
check_placement

# Read the functional constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# Read the sign-off parasitics
set spef_dir ""
if {[info exists ::env(ECO_SPEF_DIR)]} {
  set spef_dir $::env(ECO_SPEF_DIR)
}
if {$spef_dir ne ""} {
  foreach corner $::env(CORNERS) {
    set spef $spef_dir/$corner.spef
    if {![file exists $spef]} {
      error "eco: no parasitics for the $corner corner at $spef"
    }
    puts "eco: reading $spef"
    read_spef -corner $corner $spef
  }
  report_slack "slack before the ECO, on sign-off parasitics"
}

# Take out the filler, so that new and resized cells find room
remove_fillers

# Guides are normally kept in the database. Without them, route the whole
# design globally, so that the changed nets are routed against real usage.
if {![grt::have_routes]} {
  puts "eco: the database holds no global routes, so the design is routed globally first"
  global_route
}

# Keep the global routes open for the changed nets
global_route -start_incremental

# Changed nets are estimated from their global routes. Without sign-off
# parasitics every net is, and slack then reads several tens of ps off the
# sign-off figures.
if {$spef_dir eq ""} {
  puts "eco: ECO_SPEF_DIR is unset, so timing rests on global-route estimates, not on sign-off parasitics"
  estimate_parasitics -global_routing
  report_slack "slack before the ECO, on global-route estimates"
} else {
  est::set_parasitics_src global_routing
}

# Record the design before repair
set before [snapshot $block]

# Pad and guard the legalizer as the flow's own steps do
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(FLOW_SCRIPTS)/padding.tcl
source $::env(FLOW_SCRIPTS)/guard_legalizer.tcl

# Legalization can move a repair cell far, off the macro row above all, so a
# second round repairs what the first one's legalization broke.
for {set round 1} {$round <= 2} {incr round} {
  # Repair setup, then hold
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

  # Lock every cell that repair left as it was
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

  # Estimate the touched nets again at their legal places
  foreach name [dict keys $touched] {
    set net [sta::find_net $name]
    if {$net ne "NULL"} {
      est::estimate_parasitic_net $net
    }
  }
  sta::delays_invalid
  report_slack "slack after repair round $round"
  if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
    break
  }
}

# Count the changed instances
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
set changed [expr {$added + $resized + $removed}]
puts "eco: $changed instances changed ($added added, $resized resized, $removed removed)"

# Route the touched nets globally without their old wires
puts "eco: wires removed from [destroy_wires $block [dict keys $touched]] of [dict size $touched] touched nets"
global_route -end_incremental -resistance_aware
if {$spef_dir eq ""} {
  estimate_parasitics -global_routing
  report_slack "slack after repair, on global-route estimates"
}

# Route with the flow's settings
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt

# The router can stop with DRT-1231 on a pin of a net that the ECO did not
# touch, whose old wire no longer meets an access point. Remove that net's
# wire and route again.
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
  if {![llength $nets] || $attempt == 3} {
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

# Time the routed result on its own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_fill.spef
read_spef $::env(RESULTS_DIR)/6_1_fill.spef
report_slack "slack after the ECO, on extracted parasitics"
puts "eco: $changed instances changed"

# Legalizer guard

# Clear the macro row before every legalization of the current step. Repair
# and the tree builder put some buffers on the macros or in the pin channels,
# out of the detailed placer's reach, and the step legalizes before any later
# hook runs.
if {[info commands detailed_placement_unguarded] eq ""} {
  rename detailed_placement detailed_placement_unguarded
  proc detailed_placement {args} {
    source $::env(FLOW_SCRIPTS)/clear_keepouts.tcl
    detailed_placement_unguarded {*}$args
  }
}

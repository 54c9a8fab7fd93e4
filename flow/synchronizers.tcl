# Synchronizer instance list

# List every synchronizer and reset synchronizer instance for the scan scripts.
# The slang front end names each module copy after its instance path, which is
# the only place the module type is still known once the netlist is flat.
set listing [tee -q -s result.string ls]
set paths {}
foreach line [split $listing "\n"] {
  if {[regexp {^\s*rce_(?:reset_)?sync\$(\S+)$} $line -> path]} {
    regsub {^rce\.} $path {} path
    lappend paths $path
  } elseif {[regexp {^\s*rce_(?:reset_)?sync\s*$} $line]} {
    error "synchronizer module without an instance path in its name: $line"
  }
}
if {![llength $paths]} {
  error "no rce_sync or rce_reset_sync instance found"
}

set output [open $::env(RESULTS_DIR)/synchronizers.txt w]
puts $output [join [lsort $paths] "\n"]
close $output
puts "Synchronizer instances: [llength $paths]"

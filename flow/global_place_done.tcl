# After global placement

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Connect the supplies of the buffers added since the grid was built
global_connect

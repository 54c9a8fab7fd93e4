# Scan netlist and chain lengths

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram_256x64.lef
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Check the chain order against the database
set chain_file [open $::env(SCAN_CHAINS)]
set lengths [open $::env(SCAN_OUT)/chain_lengths.txt w]
set chains 0
while {[gets $chain_file line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  set input [lindex $line 0]
  set output [lindex $line 1]
  set length [lindex $line 2]
  set order [lrange $line 3 end]
  if {![regexp {^scan_in\[(\d+)\]$} $input -> index] || $output ne "scan_out\[$index\]"} {
    puts "scan_netlist: unexpected chain ends $input and $output"
    exit 1
  }
  if {$length != [llength $order]} {
    puts "scan_netlist: $input lists [llength $order] flops but gives length $length"
    exit 1
  }

  # Every flop must be an SDFH cell, because the expected inversion per stage rests on it
  foreach name $order {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "scan_netlist: chain $index flop $name is not in the database"
      exit 1
    }
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master]} {
      puts "scan_netlist: chain $index flop $name is a $master, not an SDFH cell"
      exit 1
    }
  }
  puts $lengths "$index $length"
  puts "scan_netlist: chain $index has $length flops"
  incr chains
}
close $chain_file
close $lengths
if {$chains == 0} {
  puts "scan_netlist: no chains in $::env(SCAN_CHAINS)"
  exit 1
}

# Apply a deliberate fault to the netlist copy
if {[info exists ::env(SCAN_FAULT)] && $::env(SCAN_FAULT) ne ""} {
  puts "scan_netlist: applying $::env(SCAN_FAULT)"
  source $::env(SCAN_FAULT)
}

# Leave out cells without logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_OUT)/rce_scan.v
puts "scan_netlist: wrote $::env(SCAN_OUT)/rce_scan.v"

# Adder padding

# Pad every full and half adder so that the wider cells that replace them
# later can legalize beside them. Padding is not stored in the database, so
# every step that legalizes sources this file again.
set full_adders {}
set half_adders {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match FA* $name]} {
      lappend full_adders $name
    } elseif {[string match HA* $name]} {
      lappend half_adders $name
    }
  }
}

set full_side [expr {$::env(FULL_ADDER_PADDING) / 2}]
set half_side [expr {$::env(HALF_ADDER_PADDING) / 2}]
set_placement_padding -masters $full_adders -left $full_side -right $full_side
set_placement_padding -masters $half_adders -left $half_side -right $half_side

# Count the padded instances
set padded 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(FA|HA)} [[$inst getMaster] getName]]} {
    incr padded
  }
}
puts "Adder padding: $padded instances, $full_side and $half_side sites a side"

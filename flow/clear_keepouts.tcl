# Cells out of the macro row

# Move every cell that global placement or repair left over a macro, inside a
# pin channel or past the core's top edge to just below it. The macro row is
# far taller than the detailed placer's search window, so the placer cannot
# find rows for such a cell.
set block [ord::get_db_block]
set core [$block getCoreArea]
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend keepouts [$blockage getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [$inst getBBox]
  }
}

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  set y [expr {min($y, [$core yMax] - [$cell getDY])}]
  set inside 1
  while {$inside} {
    set inside 0
    foreach box $keepouts {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set y [expr {[$box yMin] - [$cell getDY]}]
        set inside 1
      }
    }
  }
  if {$y != ([$cell yMin] + [$cell yMax]) / 2} {
    $inst setLocation [$cell xMin] [expr {$y - [$cell getDY] / 2}]
    incr moved
  }
}
puts "Cells moved out of the macro row: $moved"

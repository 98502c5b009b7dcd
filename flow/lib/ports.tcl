# points of pins and ports, for the stages that insert cells

# the point of a pin or a port, in database units
proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a point moved inside the core, where a cell can stand
proc inside_core {point} {
  set core [[ord::get_db_block] getCoreArea]
  set margin [ord::microns_to_dbu 1.0]
  lassign $point x y
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

source $::env(FLOW_LIB)/common.tcl

# the router's own check on the changed top, with every net regular, as the
# sign-off checks it, in a box around the changed nets. the scratch session
# routes against held nets as special wiring, and so misses the corner and
# end-of-line rules against them
read_db $build/final.odb
set block [ord::get_db_block]
set handle [open $build/eco_nets.txt]
set changed [split [string trim [read $handle]] "\n"]
close $handle
set xs {}
set ys {}
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set step [odb::new_dbWirePathShape]
foreach name $changed {
  $paths begin [[$block findNet $name] getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      lappend xs [$shape xMin] [$shape xMax]
      lappend ys [$shape yMin] [$shape yMax]
    }
  }
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set box [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
set margin [ord::microns_to_dbu 3]
lassign $box x0 y0 x1 y1
set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
if {[$block getGCellGrid] eq "NULL"} {
  odb::dbGCellGrid_create $block
}
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [ord::microns_to_dbu 2]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
drt::check_drc -box $box -output_file $build/eco_check.rpt -marker_name eco
puts "markers [[$block findMarkerCategory eco] getMarkerCount] in $box"

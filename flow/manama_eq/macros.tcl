source $::env(FLOW_LIB)/common.tcl

load_design

set block [ord::get_db_block]
set core [$block getCoreArea]
set channel [ord::microns_to_dbu [[odb::dbDoubleProperty_find $block channel_um] getValue]]
set site_dbu [ord::microns_to_dbu $site_width]
set row_dbu [ord::microns_to_dbu $row_height]

proc place {inst x y {step_x 0} {step_y 0}} {
  # snap to the site and row grid of the core, and where asked to a coarser
  # grid from the die's origin
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {[$core xMin] + int(floor(($x - [$core xMin]) / double($::site_dbu))) * $::site_dbu}]
  set y [expr {[$core yMin] + int(floor(($y - [$core yMin]) / double($::row_dbu))) * $::row_dbu}]
  if {$step_x > 0} {
    set x [expr {int(floor($x / double($step_x))) * $step_x}]
    set y [expr {int(floor($y / double($step_y))) * $step_y}]
  }
  $inst setOrient R0
  $inst setOrigin $x $y
  $inst setPlacementStatus FIRM
}

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc halo {inst size} {
  set size [ord::microns_to_dbu $size]
  odb::dbBox_create $inst $size $size $size $size
}

# slices stacked north to south from slice 0, centred in height, between the
# west column and the east column
set slices {}
foreach index {0 1 2 3} {
  lappend slices [$block findInst u_slice_$index]
}
set slice_height [[[lindex $slices 0] getMaster] getHeight]
set stack [expr {4 * $slice_height + 3 * $channel}]
set west_column [[odb::dbDoubleProperty_find $block west_column_um] getValue]
set x [expr {[$core xMin] + [ord::microns_to_dbu $west_column]}]
set top [expr {([$core yMin] + [$core yMax] + $stack) / 2}]
# the slices' pins lie on the slice's own M4 and M5 tracks, so each slice
# sits on a grid that is common to the sites and rows and to those tracks
set pitch [ord::microns_to_dbu $slice_track_pitch]
set step_x [expr {$site_dbu * $pitch / [gcd $site_dbu $pitch]}]
set step_y [expr {$row_dbu * $pitch / [gcd $row_dbu $pitch]}]
foreach inst $slices {
  set top [expr {$top - $slice_height}]
  place $inst $x $top $step_x $step_y
  halo $inst $slice_halo
  set top [expr {$top - $channel}]
}

# both SRAMs in the north-east corner, pins facing west, with a gap for the
# eastern macro's pins
set east [$block findInst u_store\\/u_sram\\/u_bank_1]
set west [$block findInst u_store\\/u_sram\\/u_bank_0]
set sram_width [[$east getMaster] getWidth]
set sram_height [[$east getMaster] getHeight]
set y [expr {[$core yMax] - $sram_height}]
# their pins lie on M4 at multiples of the track pitch from their origin, so
# they go on the slices' grid too, or no track passes through a pin
place $east [expr {[$core xMax] - $sram_width}] $y $step_x $step_y
place $west [expr {[$core xMax] - 2 * $sram_width - [ord::microns_to_dbu $sram_gap]}] $y $step_x $step_y
halo $east $sram_halo
halo $west $sram_halo

foreach inst [concat $slices $west $east] {
  set box [$inst getBBox]
  puts [format "%-28s %8.3f %8.3f %8.3f %8.3f" [$inst getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
check_macros

save_design

source $::env(FLOW_LIB)/common.tcl

load_design

# synthesis buffers go, repair puts back what placement needs
remove_buffers

# core from the scan netlist's area at the target utilization. the width is
# the root of w + columns = aspect (4 area / w + channels), so that four slices
# stacked with the top's columns and channels make the top's 3:2 outline
set area [expr {[cell_area] * 100.0 / $core_utilization}]
set b [expr {$top_side_columns - $top_aspect * $top_channels}]
set width [expr {(-$b + sqrt($b * $b + 16.0 * $top_aspect * $area)) / 2.0}]
set rows [expr {int(ceil($area / $width / $row_height))}]
set height [expr {$rows * $row_height}]
set sites [expr {int(ceil($area / $height / $site_width))}]
set width [expr {$sites * $site_width}]
set die_width [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
puts [format "core %.3f x %.3f um, %d rows, die %.3f x %.3f um" $width $height $rows $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
source $platform_dir/openRoad/make_tracks.tcl

repair_tie_fanout -separation 1.0 $tie_low_cell/L
repair_tie_fanout -separation 1.0 $tie_high_cell/H

save_design

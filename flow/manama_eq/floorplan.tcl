source $::env(FLOW_LIB)/common.tcl

load_design
remove_buffers

set block [ord::get_db_block]
set slice [[$block findInst u_slice_0] getMaster]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]

# nets between the west column and the rest of the top cross the channels,
# since the slices are closed to the top on M1 to M6. the west column holds
# the window, the clock mux and the reset synchronizer, and the unnamed cells
# fed by the window and the west pins alone
set west [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(u_window|u_clock_mux|u_reset_sync)\\?/} [$inst getName]]} {
    dict set west [$inst getName] 1
  }
}

proc west_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [regexp {^(adc_|rx_|scan_clk)} [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [[$iterm getInst] getName]
      return [expr {[dict exists $::west $name] && ![regexp {^(u_clock_mux|u_reset_sync)} $name]}]
    }
  }
  return 0
}

set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    if {[dict exists $west [$inst getName]] || ![regexp {^_\d+_$} [$inst getName]]} {
      continue
    }
    set inputs 0
    set from_west 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL"} {
        incr inputs
        incr from_west [west_driver $net]
      }
    }
    if {$inputs > 0 && $from_west == $inputs} {
      dict set west [$inst getName] 1
      set grown 1
    }
  }
}

proc west_side {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "eq_slice"} {
    set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
    return [expr {[$box xMax] < [$master getWidth] / 2}]
  }
  return [dict exists $::west [$inst getName]]
}

set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set sides {}
  foreach iterm [$net getITerms] {
    lappend sides [west_side $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend sides [regexp {^(adc_|rx_|scan_clk)} [$bterm getName]]
  }
  if {1 in $sides && 0 in $sides} {
    incr crossing
  }
}

# each of the three channels and the two bands beyond the stack takes a
# fifth of them on M4 and M6 at half use, between the slices' halos
set tracks_per_um [expr {1.0 / 0.048 + 1.0 / 0.064}]
set routes [expr {ceil($crossing / 5.0) / (0.5 * $tracks_per_um)}]
set channel [expr {ceil((2 * $slice_halo + $routes) / $row_height) * $row_height}]
puts [format "%d nets cross the channels, channel %.2f um" $crossing $channel]
if {$channel > $channel_limit} {
  error "a channel of $channel um is over the limit of $channel_limit um"
}

# the west column takes the window's cells at a low utilization, for the
# buffers and pin access beside them. the east column takes the strip for
# the slices' port registers, then both SRAMs with their gap and halo
set west_area 0
dict for {name value} $west {
  set master [[$block findInst $name] getMaster]
  set west_area [expr {$west_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set sram [[$block findInst u_store\\/u_sram\\/u_bank_0] getMaster]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set stack [expr {4 * $slice_height + 3 * $channel}]
set west_column [expr {max($west_min_column, 100.0 * $west_area / ($west_utilization * $stack))}]
set west_column [expr {ceil($west_column / $site_width) * $site_width}]
set east_column [expr {$east_strip + $sram_halo + 2 * $sram_width + $sram_gap}]
puts [format "west column %.3f um for %.1f um2, east column %.3f um" $west_column $west_area $east_column]

# core around the stack and its columns, at 3:2 where the stack allows
set width [expr {$west_column + $slice_width + $east_column}]
set height [expr {max($stack + 2 * $slice_halo, ($width + 2 * $core_margin) / 1.5 - 2 * $core_margin)}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]
set die_width [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, slice %.3f x %.3f um" \
  $width $height $die_width $die_height $slice_width $slice_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
source $platform_dir/openRoad/make_tracks.tcl

# the macro stage reads the channel and the west column back
odb::dbDoubleProperty_create $block channel_um $channel
odb::dbDoubleProperty_create $block west_column_um $west_column
odb::dbIntProperty_create $block crossing_nets $crossing

# the top's own cells against the area left to them
set free [expr {$width * $height - 4 * ($slice_width + 2 * $slice_halo) * ($slice_height + 2 * $slice_halo)}]
set free [expr {$free - 2 * ([ord::dbu_to_microns [$sram getWidth]] + 2 * $sram_halo) * ([ord::dbu_to_microns [$sram getHeight]] + 2 * $sram_halo)}]
set utilization [expr {100.0 * [cell_area] / $free}]
puts [format "top cells %.1f um2 on %.1f um2 free, %.1f%%" [cell_area] $free $utilization]
if {$utilization > $place_utilization} {
  error [format "the top's cells fill %.1f%% of the free area, over %s%%" $utilization $place_utilization]
}

repair_tie_fanout -separation 1.0 $tie_low_cell/L
repair_tie_fanout -separation 1.0 $tie_high_cell/H

save_design

source $::env(FLOW_LIB)/common.tcl

# the timing model is written without input drivers, which write_timing_model
# would otherwise count into every arc. one corner is loaded, so that the
# view carries that corner's delays alone, the blocks' views included
set ::env(TIMING_MODEL) 1
set timing_corner $::env(FLOW_CORNER)
set corner [string tolower $timing_corner]
read_db $::env(FLOW_INPUT)
foreach file [concat [corner_libs $timing_corner $timing_vts] [setup_value macro_libs]] {
  read_liberty $file
}
foreach block [setup_value blocks] {
  read_liberty [string map [list _ss.lib _$corner.lib] $::env(FLOW_BLOCK_LIB_$block)]
}

set stage [file rootname [file tail $::env(FLOW_INPUT)]]
set built [expr {$stage in {clock groute route eco final}}]
if {$built} {
  set ::clock_tree_built 1
}
read_constraints
if {$built} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "final"} {
  read_spef $build/final_$corner.spef
} else {
  estimate_parasitics -placement
}

# an output's load would go into its clock-to-output arcs, and the parent's
# timer adds its own load through the arcs' tables again
set_load 0 [all_outputs]

# constraints that still set a driving cell would put its delay into the view
write_sdc -no_timestamp $build/scratch/abstract_$corner.sdc
set handle [open $build/scratch/abstract_$corner.sdc]
set resolved [read $handle]
close $handle
if {[string first set_driving_cell $resolved] >= 0} {
  error "$::env(FLOW_SDC) sets a driving cell with TIMING_MODEL set, which the timing model would count into every arc"
}

# the parent crosses the level only above its signal layers, so every layer
# up to the top signal layer is closed in the abstract, those that the
# level leaves empty too
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set top_signal [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
for {set level 1} {$level <= $top_signal} {incr level} {
  odb::dbObstruction_create $block [$tech findRoutingLayer $level] \
    [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}

# supply straps above the signal layers are the level's supply pins, on
# which the parent's grid lands. they are made pins here, and their wires
# and vias are taken out of this session, which saves no database, so that
# the abstract leaves those layers open between the pins
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set bterm [lindex [$net getBTerms] 0]
  set pinned {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pinned [[$box getTechLayer] getName]
    }
  }
  set upper {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_signal} {
        lappend upper $box
      }
    }
  }
  foreach box $upper {
    set layer [$box getTechLayer]
    if {![$box isVia] && [$layer getName] ni $pinned} {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
    }
    odb::dbSBox_destroy $box
  }
}

set views $build/abstract
file mkdir $views
if {$timing_corner eq [lindex $abstract_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
# the mean clock arrival at the registers, to which the parent balances its tree
set handle [open $views/${design}_${corner}_latency.txt w]
puts $handle [format %.1f [mean_clock_arrival rx_fast]]
close $handle
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

save_design

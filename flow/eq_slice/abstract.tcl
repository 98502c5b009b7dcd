source $::env(FLOW_LIB)/common.tcl

# the timing model is written without input drivers, which write_timing_model
# would otherwise count into every arc. one corner is loaded, so that the
# view carries that corner's delays alone
set ::env(TIMING_MODEL) 1
set timing_corner $::env(FLOW_CORNER)
load_design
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
  read_spef $build/final.spef
} else {
  estimate_parasitics -placement
}

# the top crosses the slice on M7 alone, so every layer up to M6 is closed
# in the abstract, those that the placed slice leaves empty too
set core [[ord::get_db_block] getCoreArea]
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
    [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}

set views $build/abstract
file mkdir $views
if {$timing_corner eq [lindex $abstract_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
# the mean clock arrival at the registers, to which the top balances its tree
set handle [open $views/${design}_[string tolower $timing_corner]_latency.txt w]
puts $handle [format %.1f [mean_clock_arrival rx_fast]]
close $handle
write_timing_model -library_name ${design}_[string tolower $timing_corner] $views/${design}_[string tolower $timing_corner].lib

save_design

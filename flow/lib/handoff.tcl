source $::env(FLOW_LIB)/common.tcl

load_design
set views $build/handoff
file mkdir $views

# pin order along the edges
set die [[ord::get_db_block] getDieArea]
set handle [open $views/${design}_pins.csv w]
puts $handle "pin,direction,edge,layer,x_um,y_um"
set rows {}
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set edge [lindex [lsort -real -index 1 [list \
        [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
        [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
      lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] $edge \
        [[$box getTechLayer] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
}
foreach row [lsort -index 2 [lsort -real -index 5 [lsort -real -index 4 $rows]]] {
  puts $handle [join $row ,]
}
close $handle

# spare cells, at the lower left corner of each cell as in the DEF
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend rows [list [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
  }
}
set handle [open $views/${design}_spares.csv w]
puts $handle "instance,master,x_um,y_um,orientation"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $handle [join $row ,]
}
close $handle
puts "spare cells: [llength $rows]"
if {[llength [setup_value spare_cells]] > 0 && [llength $rows] == 0} {
  error "the setup names spare cells, but no instance is named spare_*"
}

# constraints of one mode a session, as the routed level resolves them at
# the slow corner
set mode $::env(FLOW_CORNER)
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/$design/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef
write_sdc -no_timestamp $views/${design}_$mode.sdc

save_design

source flow/lib/platform.tcl
suppress_msg 1212

set build $::env(MEASURE_BUILD)
set mode $::env(MEASURE_MODE)
set corner $::env(MEASURE_CORNER)
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3}

foreach file [list $build/eq_slice/final.v $build/manama_eq/final.v $build/flat/manama_eq.spef] {
  if {![file exists $file]} {
    error "$file does not exist"
  }
}

# cells of the corner, and the sram's only view
# the slices are read as netlists, so their timing views stay out
foreach file [corner_libs $corner {LVT RVT SLVT}] {
  read_liberty $file
}
read_liberty $lib_dir/fakeram_256x128.lib

read_verilog $build/eq_slice/final.v
read_verilog $build/manama_eq/final.v
link_design manama_eq

foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    error "$slice is not a hierarchical instance of the flat netlist"
  }
}

# parasitics before the constraints, which measure the clock arrival.
# the joined set from flat_spef.py, because a net across a slice boundary
# loses the far part of its wire when each level's set is read on its own
read_spef $build/flat/manama_eq.spef

set ::clock_tree_built 1
read_sdc constraints/manama_eq/$mode.sdc
set_propagated_clock [all_clocks]

# slice clock muxes
# the top's constraints hold the legs of its own mux alone, so every slice
# mux takes the same values to pass the same clock as in silicon
foreach pin {u_fast_and/B u_slow_and/B} {
  set value [sta::pin_case_logic_value [get_pins u_clock_mux/$pin]]
  if {$value in {0 1}} {
    foreach slice $slices {
      set_case_analysis $value [get_pins $slice/u_clock_mux/$pin]
    }
  }
}

# every driver with a load needs its parasitics, from the top's set or a
# slice's. unused inputs and the tree's dummy loads drive nothing
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
    $annotation -> count missing partial_count partial]} {
  error "parasitic annotation report not understood: $annotation"
}
set unannotated {}
foreach name [concat [split [string trim $missing] \n] [split [string trim $partial] \n]] {
  set pin [sta::find_pin [string trim $name]]
  if {$pin eq "NULL"} {
    error "unannotated driver $name not found"
  }
  if {[llength [get_fanout -from $pin -flat -pin_levels 1]] > 1} {
    lappend unannotated [string trim $name]
  }
}
if {[llength $unannotated]} {
  error "[llength $unannotated] drivers with loads lack parasitics, [lrange $unannotated 0 9]"
}

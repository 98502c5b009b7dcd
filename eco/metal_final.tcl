source $::env(FLOW_LIB)/common.tcl

# the patched database keeps the base's technology and layer values, on
# which extraction depends, so the new wiring is put into it and the DEF of
# the scratch session is read for that alone
read_db $build/eco_patch.odb
proc add_via {encoder name} {
  set via [[ord::get_db_tech] findVia $name]
  if {$via ne "NULL"} {
    $encoder addTechVia $via
    return
  }
  set via [[ord::get_db_block] findVia $name]
  if {$via eq "NULL"} {
    error "no via $name"
  }
  $encoder addVia $via
}
source $build/eco_wires.tcl
check_placement -verbose

# views of the changed level, as the flow writes them at its final stage
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
write_def $build/final.def
write_db $build/final.odb

# extraction rewrites the wires that it measures, so it comes last
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner [setup_value abstract_corners] {
  file copy -force $build/final.spef $build/final_[string tolower $corner].spef
}

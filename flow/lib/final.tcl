source $::env(FLOW_LIB)/common.tcl

load_design

# filler and decap in the gaps, all thresholds
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# hand-off views of the routed level
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
write_def $build/final.def
save_design

# extraction rewrites the wires that it measures (OpenROAD issue
# "extract_parasitics corrupts the routing it measures"), so it comes after
# the database and the DEF are written, and only the SPEF is kept
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef

# one spef for each corner of the timing views. the kit's extraction rules
# hold a single model, so each is a copy of the one extraction, as in the
# sign-off's own parasitics
foreach corner [setup_value abstract_corners] {
  file copy -force $build/final.spef $build/final_[string tolower $corner].spef
}

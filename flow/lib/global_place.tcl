source $::env(FLOW_LIB)/common.tcl

load_design
read_constraints

global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left $place_padding -pad_right $place_padding
global_connect

check_supplies 0
check_macros
check_endpoints 0
save_design

source $::env(FLOW_LIB)/common.tcl

load_design
read_constraints

check_supplies [expr {[file rootname [file tail $::env(FLOW_INPUT)]] ni {global_place resize}}]
check_macros
check_endpoints

save_design

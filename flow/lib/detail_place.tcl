source $::env(FLOW_LIB)/common.tcl

load_design

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

save_design

source $::env(FLOW_LIB)/common.tcl

load_design
read_constraints
estimate_parasitics -placement

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
report_worst_slack -max
report_tns
global_connect
check_supplies 0

save_design

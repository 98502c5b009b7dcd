source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/spares.tcl

load_design
read_constraints

# the test pins are held by case analysis in every mode, and the timer would
# leave their nets unbuffered as constants. the tester drives them, so they
# get a buffer tree like any other input
unset_case_analysis [get_ports [concat [setup_value port_constants] scan_in*]]
estimate_parasitics -placement

# a buffer at every port ahead of any repair, so that the hold buffers go
# behind it. the clock ports are the trees' roots and get none
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

if {[llength [setup_value spare_cells]] > 0} {
  add_spare_cells
}

repair_design -slew_margin 10 -cap_margin 10

# held again for setup repair, which would otherwise time scan_clk against
# the rx clocks through the test muxes
set_case_analysis 0 [get_ports [concat [setup_value port_constants] scan_in*]]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -violators
global_connect
check_supplies 0

save_design

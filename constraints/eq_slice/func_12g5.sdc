source [file join [file dirname [info script]] common.sdc]

set_clock_uncertainty -setup 60 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# 12.5g holds the slow leg of the mux open and the fast leg shut, so rx_slow
# alone reaches the registers. the timing model for the top keeps both legs
# live, so that one view times the slice's ports in either rate
if {![info exists ::env(TIMING_MODEL)]} {
  set_case_analysis 0 [get_pins u_clock_mux/u_fast_and/B]
  set_case_analysis 1 [get_pins u_clock_mux/u_slow_and/B]
}
# test clocking and scan shift are off in mission mode, and scan_in only
# matters while scan_en is high
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_case_analysis 0 [get_ports {scan_in[*]}]

source /opt/signoff/sdc.tcl
set rx [at_mean_arrival rx_slow]

# window, west
set_input_delay {*}$rx -max 500 [get_ports {win_sample[*] win_valid}]
set_input_delay {*}$rx -min 0 [get_ports {win_sample[*] win_valid}]

# coefficients, training and configuration, east
set east_inputs [get_ports {coef_value[*] train_symbol[*] train_en cfg_target[*] cfg_soft_shift[*]}]
set_input_delay {*}$rx -max 500 $east_inputs
set_input_delay {*}$rx -min 0 $east_inputs

# soft decisions and gradient, east
set east_outputs [get_ports {soft_value[*] soft_valid grad_sum[*] grad_valid}]
set_output_delay {*}$rx -max 500 $east_outputs
set_output_delay {*}$rx -min 0 $east_outputs

# rate select and reset
# rate_sel comes from RATE on hclk and rx_rst_n straight from the top's pin.
# both end in two-flop synchronizers, so the input delay only ties them to a
# clock. half an rx_fast cycle replaces the setup check, with no hold check,
# and the top keeps the other half for its wire
set_input_delay {*}$rx 0 [get_ports {rate_sel rx_rst_n}]
set_max_delay 482 -ignore_clock_latency -from [get_ports {rate_sel rx_rst_n}]
set_false_path -hold -from [get_ports {rate_sel rx_rst_n}]
# rate_ack is the slow leg's enable, which the top synchronizes into hclk
set_max_delay 482 -ignore_clock_latency -to [get_ports rate_ack]
set_false_path -hold -to [get_ports rate_ack]

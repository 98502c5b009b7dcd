source [file join [file dirname [info script]] common.sdc]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# the test mux passes scan_clk to every register outside the clock mux, and
# the reset synchronizer is bypassed
set_case_analysis 1 [get_ports test_mode]
# this mode shifts, so scan_en is held high. the scan outputs are gated by
# scan_en and would otherwise time a path from the tester back to it
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]

# every synchronous port, half the shift period each side
set inputs [get_ports {win_sample[*] win_valid coef_value[*] train_symbol[*] train_en cfg_target[*] cfg_soft_shift[*] rx_rst_n scan_in[*]}]
set_input_delay {*}$tester -max 5000 $inputs
set_input_delay {*}$tester -min 0 $inputs
set outputs [get_ports {soft_value[*] soft_valid grad_sum[*] grad_valid scan_out[*]}]
set_output_delay {*}$tester -max 5000 $outputs
set_output_delay {*}$tester -min 0 $outputs

# reset
# rx_rst_n also ends in the reset synchronizer's first stage, as in the
# functional modes. test_mode takes the pin past the synchronizer to the
# registers' synchronous resets, which stay timed from this pin, and leaves
# the synchronizer's output unselected, so a late or early capture there
# reaches no register in this mode
set_false_path -hold -from [get_ports rx_rst_n] -to [get_pins {u_reset_sync/u_sync/stage_reg[0]/D}]

# rate select
# rate_sel still ends in the mux's two-flop synchronizers on the rx clocks,
# so the input delay only ties it to a clock, and it keeps the bound of the
# functional modes with no hold check
set_input_delay {*}$tester 0 [get_ports rate_sel]
set_max_delay 482 -ignore_clock_latency -from [get_ports rate_sel]
set_false_path -hold -from [get_ports rate_sel]
# rate_ack is the slow leg's enable, which the top synchronizes
set_max_delay 482 -ignore_clock_latency -to [get_ports rate_ack]
set_false_path -hold -to [get_ports rate_ack]

source [file join [file dirname [info script]] common.sdc]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# the test muxes pass scan_clk to every register outside the clock muxes, in
# the rx and hclk domains alike, and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
# this mode shifts, so scan_en is held high. the scan outputs are gated by
# scan_en and would otherwise time a path from the tester back to it
set_case_analysis 1 [get_ports scan_en]
# the tester holds both resets inactive while it shifts, like scan_en. in
# test mode they bypass the synchronizers, and a reset pin timed as a data
# input would time a path through the bypass to the bus outputs and into
# the slices' reset pins that no shift takes
set_case_analysis 1 [get_ports {rx_rst_n hresetn}]

source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]

# every port but the clocks, half the shift period each side
set inputs [get_ports {adc_sample[*] adc_burst mac_burst_start mac_onu_id[*] mac_preamble_len[*] ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready rx_rst_n hresetn scan_in[*]}]
set_input_delay {*}$tester -max 5000 $inputs
set_input_delay {*}$tester -min 0 $inputs
set outputs [get_ports {ldpc_soft[*] ldpc_valid ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq scan_out[*]}]
set_output_delay {*}$tester -max 5000 $outputs
set_output_delay {*}$tester -min 0 $outputs

# scan_clk and the rx clocks
# RATE, on scan_clk in shift, still enters the select synchronizers of the
# clock muxes. the slices' timing views also give their ports on the rx
# clocks alone, while in shift the slice registers run on scan_clk and the
# slice's own sign-off times those ports. a view cannot carry scan_clk arcs
# as well: a Liberty model has one set of arcs for every mode, and the slice
# picks scan_clk by case analysis on test_mode inside, which the model
# cannot hold, so the functional modes would time the same ports against
# scan_clk too. each direction gets one period of the capturing clock, with
# no hold check here, and the flat shift run across both levels times every
# chain handover and slice port for hold
set_max_delay 964.5 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks rx_fast]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks rx_fast]
# into the slow legs
set_max_delay 1929 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks rx_slow]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks rx_slow]
# slice outputs, and the slow legs' enables into the STATUS synchronizers
set_max_delay 10000 -ignore_clock_latency -from [get_clocks rx_slow] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks rx_slow] -to [get_clocks scan_clk]
# slice outputs on the fast leg
set_max_delay 10000 -ignore_clock_latency -from [get_clocks rx_fast] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks rx_fast] -to [get_clocks scan_clk]

# scan outputs
# each scan_out passes the slice's last chain flop, which the slice's own
# shift sign-off times up to its scan_out pin. the slice's view has no arc
# there, so the path starts at the slice pin, and the AND gate on scan_en
# and the port buffer after it get 1 ns ahead of the tester's half period
set_max_delay 6000 -from [get_pins {u_slice_*/scan_out[*]}] -to [get_ports {scan_out[*]}]

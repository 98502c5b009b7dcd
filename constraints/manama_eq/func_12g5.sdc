source [file join [file dirname [info script]] common.sdc]

set_clock_uncertainty -setup 60 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# 12.5g holds the slow leg of the top's mux open and the fast leg shut, so
# rx_slow alone reaches the rx registers. the timing model for the chip keeps
# both legs live, so that one view times the ports in either rate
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

# adc, west
set_input_delay {*}$rx -max 675 [get_ports {adc_sample[*] adc_burst}]
set_input_delay {*}$rx -min 0 [get_ports {adc_sample[*] adc_burst}]

# mac, north
set_input_delay {*}$rx -max 965 [get_ports {mac_burst_start mac_onu_id[*] mac_preamble_len[*]}]
set_input_delay {*}$rx -min 0 [get_ports {mac_burst_start mac_onu_id[*] mac_preamble_len[*]}]

# ldpc, east
set_output_delay {*}$rx -max 870 [get_ports {ldpc_soft[*] ldpc_valid}]
set_output_delay {*}$rx -min 0 [get_ports {ldpc_soft[*] ldpc_valid}]

# ahb-lite, north
set bus [at_mean_arrival hclk]
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$bus -max 1250 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_output_delay {*}$bus -max 1250 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# resets
# both reset pins end in two-flop synchronizers on hclk and on each level's
# rx clock, so the input delay only ties them to a clock. one rx_slow cycle
# replaces the setup check, with no hold check
set_input_delay {*}$rx 0 [get_ports {rx_rst_n hresetn}]
set_max_delay 1929 -ignore_clock_latency -from [get_ports {rx_rst_n hresetn}]
set_false_path -hold -from [get_ports {rx_rst_n hresetn}]

# hclk and rx_slow
# requests, acknowledges and status cross in two-flop synchronizers, and the
# handshake holds its data until the other side has taken it. each direction
# is bounded by one period of the capturing clock, with no hold check
set_max_delay 1929 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks rx_slow]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks rx_slow]
# the same handshakes and status levels, towards hclk
set_max_delay 2500 -ignore_clock_latency -from [get_clocks rx_slow] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks rx_slow] -to [get_clocks hclk]

# hclk and rx_fast
# RATE enters the fast legs' select synchronizers
set_max_delay 964.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks rx_fast]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks rx_fast]

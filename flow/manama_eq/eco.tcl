# manama_eq: the settings of the engineering change on the routed database,
# read by the flow's stages after setup.tcl

# the eco stage moves the cells of paths within 15 ps of a setup miss on the
# extracted routes to SLVT
set eco_vt_swap_margin 15.0
# and puts a repeater halfway along a signal net whose slew comes within
# 10% of the libraries' 320 ps limit at SS
set eco_slew_limit 320.0
set eco_slew_fraction 0.9
set eco_slew_buffer_cell BUFx4_ASAP7_75t_R
set eco_reroute_all 1

# hold on the extracted routes: the endpoints within 5 ps of a hold miss in
# any mode get a chain of hold buffers, about 11 ps each at FF, ahead of
# them, as long as a chain costs at most half of the endpoint's setup slack
# at SS at about 30 ps a buffer. the global route's repairs keep a margin of
# 10 ps for the estimate (setup.tcl), and this stage takes the rest
set eco_hold_margin 5.0
set eco_hold_modes {shift func_12g5 func_25g}
set eco_hold_buffer_cell BUFx2_ASAP7_75t_R
set eco_hold_buffer_delay 11.0
set eco_hold_buffer_setup_delay 30.0
set eco_hold_setup_share 0.5

# threads of the stage
set eco_threads 10

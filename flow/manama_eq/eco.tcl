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

# threads of the stage
set eco_threads 10

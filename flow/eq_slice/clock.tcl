# eq_slice: the clock-tree plan, read by the flow's stages after setup.tcl

# clock tree, estimated on M5, whose resistance is a third of the platform's
# clock wire figure. SLVT buffers keep the insertion under budget
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cell_masters {
  *u_clock_mux*u_fast_and AND2x4_ASAP7_75t_SL
  *u_clock_mux*u_slow_and AND2x4_ASAP7_75t_SL
  *u_clock_mux*u_rate_or OR2x4_ASAP7_75t_SL
  *u_clock_mux*u_test_mux AO22x2_ASAP7_75t_SL
  *u_icg ICGx4_ASAP7_75t_SL
}
# the mux gates and enable flops, beside the clock pins
set clock_mux_cells {
  *u_clock_mux*u_fast_and *u_clock_mux*u_slow_and *u_clock_mux*u_rate_or
  *u_clock_mux*u_test_mux *u_clock_mux*u_test_inv *u_clock_mux*en_*_reg
}
set clock_mux_ports {rx_fast rx_slow scan_clk}
# the mux gates on the clock pins' own nets, without the tree builder's
# root and branch buffers (about 30 ps at SS ahead of every register)
set clock_mux_direct_ports {rx_fast rx_slow scan_clk}
set clock_mux_output {*u_clock_mux*u_test_mux Y BUFx12f_ASAP7_75t_SL}

# hold repair after the tree, with a margin for the route
set hold_margin 10.0
# hold buffers near the srams and the slice pins may need to move far
set clock_max_displacement 100

# hold repair in every mode, each in a session of its own, after the tree
# and after the global route. func_25g comes last, since its setup binds
set clock_hold_modes {shift func_12g5 func_25g}
set groute_hold_modes {shift func_12g5 func_25g}

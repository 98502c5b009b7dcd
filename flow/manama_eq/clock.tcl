# manama_eq: the clock-tree plan, read by the flow's stages after setup.tcl

# clock tree. the sram clock pins are hung on the register tree afterwards
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_detached [list {u_store\/u_sram\/u_bank_0} clk {u_store\/u_sram\/u_bank_1} clk]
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
set clock_max_displacement 400

# hold repair in every mode, each in a session of its own, after the tree
# and after the global route. func_25g comes last, since its setup binds
set clock_hold_modes {shift func_12g5 func_25g}
set groute_hold_modes {shift func_12g5 func_25g}

# the slices' clock pins are taken off the tree builder's nets and get
# trunks of their own after the tree, so that the tree builder balances the
# top's own clock gates by their insertion delay. the root of the own rx tree
# or the slices' trunks are then delayed, one buffer of about 20 ps at a time,
# until the slices' registers and the top's are clocked together
set clock_blocks {u_slice_0 u_slice_1 u_slice_2 u_slice_3}
set clock_block_pins {rx_fast rx_slow scan_clk}
set clock_leaf_buffer BUFx4_ASAP7_75t_SL
# clear of the sram halo
set clock_leaf_offset 4.0
# the srams' clock comes from four levels above the nearest register's leaf
# through a strong buffer, so that it reaches them well ahead of the
# registers that feed them: their inputs' 50 ps hold then needs few buffers
# (304 at release 1.0's tree stage), with about 600 ps of setup slack to
# spare on those inputs at SS
set clock_macro_levels 4
set clock_macro_buffer BUFx12f_ASAP7_75t_SL
set clock_balance {u_clock_mux/u_test_mux/Y u_slice_*/rx_fast eq_slice_ss_latency.txt}
set clock_delay_cell BUFx4_ASAP7_75t_SL
# the sign-off holds registers on the top's port paths within 5% of the
# period (48.2 ps) of their own mean, which the stage had not counted apart
# (run top_repair: 16 of 288 over, by up to 0.8 ps): a register more than
# 30 ps late moves to the nearest leaf net, up to 60 um away, whose
# registers are clocked within 15 ps of that mean, eight to a leaf at most.
# the late ones sit in the north-west corner, on leaves behind a 110 um
# wire of the tree, where every leaf within 40 um is as late. those that
# face the slices are held within 40 ps of the mean of all port registers,
# for the spread across the hierarchy
set clock_port_limit 30.0
set clock_block_port_limit 40.0
set clock_port_reach 60.0
set clock_port_leaf_cap 8
set clock_balance_step 20.0
set clock_balance_limit 16

# once the tree is built, each run of a scan chain is stitched again in the
# tree's order (scan_reorder.tcl), so that scan neighbours share their leaf
# or a deep branch: release 1.0's tree stage put 594 hold buffers on scan
# paths
set clock_scan_reorder 1

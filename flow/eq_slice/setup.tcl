set design eq_slice
set stages {synth scan floorplan pins taps pdn global_place resize detail_place scan_chains clock groute route eco final report abstract check gds handoff}

# synthesis
set synth_sources [concat \
  rtl/eq_pkg.sv rtl/eq_sync.sv rtl/eq_reset_sync.sv \
  flow/cells/eq_clock_gate.v flow/cells/eq_clock_mux.v \
  [lsort [glob rtl/eq_slice_*.sv]] rtl/eq_slice.sv]
set synth_blackboxes {}
set synth_keep_registers {*lane_nonlinear_coef}
set synth_macro_libs {}
set synth_corner SS
set synth_vts {LVT RVT SLVT}
set synth_clock_period 964.5
# four times the input of a BUFx2, in fF, as the platform sets it
set synth_abc_load 3.898

# scan flops
set scan_enable_port scan_en
set scan_keep_patterns [list {u_clock_mux/*} {*stage_reg\[0\]}]
set scan_chains 2

# chains west and east, each in columns of 10 um up and down, and ended by
# a gate that holds scan_out low outside shift
set scan_split x
set scan_column 10.0
set lockup_cell DLLx1_ASAP7_75t_R
set scan_gate_cell AND2x2_ASAP7_75t_R

# floorplan
set core_utilization 62
set core_margin 0.540

# the top's width beside the slice cores, and its height beside the four of
# them, both as its floorplan derives them, so that the top comes out at 3:2
set top_aspect 1.5
set top_side_columns 63.7
set top_channels 16.6

set signal_layers M2-M6
set clock_layers M4-M6

# power grid
set strap_pitch 5.4

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# taps, checkerboarded every 25 um to keep every cell within 30 um of one
set tap_distance 25
set macro_halo 2.0

# timing
set timing_corner SS
set timing_vts {LVT RVT SLVT}
set derate_early 0.95
set derate_late 1.05
set slvt_limit 32
set abstract_corners {SS TT FF}

# placement
set place_density 0.70
set place_padding 1
set setup_margin 0.0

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
set hold_margin 10.0
# hold buffers near the srams and the slice pins may need to move far
set clock_max_displacement 100

# routing
set route_adjustment 0.25
set groute_repair_args -skip_buffering

# hand-off views, one session a mode
set handoff_corners {func_25g func_12g5 shift}

# the engineering change on the routed slice: a buffer at each port that
# meets logic directly, and a leaf buffer of its own for the reset
# synchronizer, which the tree left at the end of a long wire
set port_buffer_cell BUFx2_ASAP7_75t_R
# held by case analysis in every mode
set port_constants {test_mode scan_en}
set eco_clock_buffer_cell BUFx4_ASAP7_75t_SL
set eco_clock_groups {
  {u_reset_sync/u_sync/stage_reg[0]/CLK u_reset_sync/u_sync/stage_reg[1]/CLK}
}
# the first flop of each chain stands beside the scan_in pins, and shift's
# input budget leaves it 29 ps short of hold at SS and 25 ps at FF; two
# delay cells after the port buffer give it about 110 and 55 ps
set port_delays {scan_in* HB4xp67_ASAP7_75t_R 2}

# threads of the routing stages
set route_threads 10
set eco_threads 5

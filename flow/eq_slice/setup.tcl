set design eq_slice
set stages {synth scan floorplan pins taps pdn global_place resize detail_place scan_chains clock clock_hold groute groute_hold route eco final report abstract check gds handoff}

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

# a buffer at every port as the first repair. the test pins, held by case
# analysis in every mode, get their buffer trees in the same step
set port_buffer_cell BUFx2_ASAP7_75t_R
set port_constants {test_mode scan_en}

# spare cells, about 1% of the cells, in groups over the core
set spare_cells {
  INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R
  XOR2x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R
}
set spare_grid {16 3}

# routing
set route_adjustment 0.25
set groute_repair_args -skip_buffering

# hand-off views, one session a mode
set handoff_corners {func_25g func_12g5 shift}

# threads of the routing stages
set route_threads 10

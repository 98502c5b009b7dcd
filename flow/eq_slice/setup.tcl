set design eq_slice
set stages {synth scan floorplan pins taps pdn global_place resize detail_place report abstract check}

# synthesis
set synth_sources [concat \
  rtl/eq_pkg.sv rtl/eq_sync.sv rtl/eq_reset_sync.sv \
  flow/cells/eq_clock_gate.v flow/cells/eq_clock_mux.v \
  [lsort [glob rtl/eq_slice_*.sv]] rtl/eq_slice.sv]
set synth_blackboxes {}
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

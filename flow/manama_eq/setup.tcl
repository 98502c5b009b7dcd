set design manama_eq
set stages {synth scan floorplan macros pins taps pdn global_place resize detail_place report check}
set blocks {eq_slice}

# synthesis, with the slice as a black box
set synth_sources [concat \
  rtl/eq_pkg.sv rtl/eq_sync.sv rtl/eq_reset_sync.sv \
  flow/cells/eq_clock_gate.v flow/cells/eq_clock_mux.v \
  rtl/eq_window.sv rtl/eq_lms.sv rtl/eq_sequencer.sv rtl/eq_coef_sram.sv rtl/eq_coef_store.sv \
  rtl/eq_output.sv [lsort [glob rtl/eq_ahb*.sv]] \
  [lsort [glob rtl/eq_slice_*.sv]] rtl/eq_slice.sv rtl/manama_eq.sv]
set synth_blackboxes {eq_slice}
set synth_macro_libs [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib]
set synth_corner SS
set synth_vts {LVT RVT SLVT}
set synth_clock_period 964.5
# four times the input of a BUFx2, in fF, as the platform sets it
set synth_abc_load 3.898

# macros and their views
set macro_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef]
set macro_libs [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib]

# scan flops
set scan_enable_port scan_en
set scan_keep_patterns [list {u_clock_mux/*} {*stage_reg\[0\]}]
set scan_chains 8

# floorplan
set place_utilization 55
set core_margin 1.08
set west_utilization 30
set west_min_column 5.0
set east_strip 12.0
set channel_limit 10.0
set slice_halo 1.0
set sram_halo 2.0
set sram_gap 8.0
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
set strap_pitch 5.4
set upper_strap_pitch 10.8
set power_strap_pitch 21.6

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

# placement
set place_density 0.65
set place_padding 1
set setup_margin 0.0

set design manama_eq
set stages {synth scan floorplan macros pins taps pdn global_place resize detail_place scan_chains clock clock_hold groute groute_hold route eco final report abstract check gds handoff}
set blocks {eq_slice}

# synthesis, with the slice as a black box
set synth_sources [concat \
  rtl/eq_pkg.sv rtl/eq_sync.sv rtl/eq_reset_sync.sv \
  flow/cells/eq_clock_gate.v flow/cells/eq_clock_mux.v \
  rtl/eq_window.sv rtl/eq_lms.sv rtl/eq_sequencer.sv rtl/eq_coef_sram.sv rtl/eq_coef_store.sv \
  rtl/eq_output.sv [lsort [glob rtl/eq_ahb*.sv]] \
  [lsort [glob rtl/eq_slice_*.sv]] rtl/eq_slice.sv rtl/manama_eq.sv]
set synth_blackboxes {eq_slice}
set synth_keep_registers {}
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

# segments north to south, each handed over to its slice chain through a
# lockup latch and a gate on scan_en
set scan_split y
set scan_column 10.0
# within a segment's tree, the flops of each clock gate follow one another,
# so that the chain changes branch once for each gate. the clock stage then
# stitches each run again in the tree's order (clock.tcl)
set scan_order_by_gate 1
set lockup_cell DLLx1_ASAP7_75t_R
set scan_gate_cell AND2x2_ASAP7_75t_R
set scan_handover {}
foreach slice {0 1 2 3} {
  foreach chain {0 1} {
    lappend scan_handover [list u_slice_$slice "scan_in\[$chain\]"]
  }
}

# floorplan
set place_utilization 55
set core_margin 1.08
set west_utilization 30
set west_min_column 5.0
set east_strip 12.0
set channel_limit 10.0
set slice_halo 1.0
# the pitch of the M4 and M5 tracks that the slices' pins lie on
set slice_track_pitch 0.048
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
set abstract_corners {SS TT FF}

# placement
set place_density 0.65
set place_padding 1
set setup_margin 0.0

# a buffer at every port as the first repair. the test pins, held by case
# analysis in every mode, get their buffer trees in the same step
set port_buffer_cell BUFx2_ASAP7_75t_R
set port_constants {test_mode scan_en}

# spare cells, about 1% of the top's own cells, in groups over the core
# outside the slices and srams
set spare_cells {
  INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R
  XOR2x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R
}
set spare_grid {18 12}

# routing. the global route keeps 25% of each layer back. release 1.0 kept
# 15%: there, the incremental route after the 2,966 hold buffers of the
# repair below overflowed at slice 0's north-east corner, where the
# north-edge AHB nets turn into the column (run top_release)
set route_adjustment 0.25
# repair after the global route sizes and clones for setup, and inserts no
# buffers for wire length alone: such buffers over the slices could not be
# legalized (DPL-0036), since the slices leave the rows only their channels
set groute_repair 1
set groute_repair_args -skip_buffering
set groute_repair_design_args {-max_wire_length 1000}
set groute_repair_constants {test_mode}
# the hold margin of the repairs after the global route. over the 2,998
# endpoints with hold buffers in the release 1.0 build, the estimate's hold
# slack at FF less the extracted one had a mean of +1.3 ps and a standard
# deviation of 4.6 ps: 95% at most 6.3 ps, 99% at most 13.6 ps, all at most
# 25.2 ps (run top_hold_sources). 10 ps covers about two deviations, and
# the eco stage repairs the rest on the extracted routes (eco.tcl).
# release 1.0 kept 25 ps, which put 2,966 buffers on paths with slack
set groute_hold_margin 10.0

# hand-off views, one session a mode
set handoff_corners {func_25g func_12g5 shift}

# threads of the routing stages, and of the stages up to the scan chains
set route_threads 10
foreach name {pins taps pdn global_place resize detail_place scan_chains} {
  set ${name}_threads 4
}
unset name

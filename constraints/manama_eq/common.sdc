# raw clocks
# the mux flops and synchronizers run on the raw pin clocks in every mode, so
# all four are defined everywhere and case analysis picks what passes the
# muxes. rx_slow is divided from rx_fast's PLL, so the two are timed together
create_clock -name rx_fast -period 964.5 [get_ports rx_fast]
create_clock -name rx_slow -period 1929 [get_ports rx_slow]
create_clock -name hclk -period 2500 [get_ports hclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the coefficient sram has a typical view only, so it takes twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
# the timing model for the chip is written without input drivers, because
# write_timing_model would add the driver's delay to every arc
if {![info exists ::env(TIMING_MODEL)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

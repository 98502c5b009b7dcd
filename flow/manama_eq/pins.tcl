source $::env(FLOW_LIB)/common.tcl

load_design

proc bus {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc span {inst} {
  set box [[[ord::get_db_block] findInst $inst] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set die [[ord::get_db_block] getDieArea]
set height [ord::dbu_to_microns [$die dy]]
set width [ord::dbu_to_microns [$die dx]]

# west: each slice's six ADC symbols beside it, symbol 0 to the north, and
# the clocks, reset and burst strobe at the middle
set symbol_bits 36
foreach index {0 1 2 3} {
  lassign [span u_slice_$index] x0 y0 x1 y1
  set bits {}
  for {set bit [expr {$index * $symbol_bits}]} {$bit < ($index + 1) * $symbol_bits} {incr bit} {
    lappend bits "adc_sample\[$bit\]"
  }
  set_io_pin_constraint -region left:$y0-$y1 -pin_names [lreverse $bits] -group -order
}
lassign [span u_slice_1] x0 y0 x1 y1
lassign [span u_slice_2] x0 south x1 north
set_io_pin_constraint -region left:$north-$y0 -pin_names {rx_fast rx_slow scan_clk rx_rst_n adc_burst} -group -order

# north, west of the SRAMs and above the column between the slices and the
# SRAMs, where the MAC and AHB logic stands south of the SRAMs. spread along
# the north edge, the MAC registers stood in the narrow strip above slice 0
# on long clock leaves, and the AHB outputs, 100 um west, needed chains of
# wire buffers
lassign [span u_store\\/u_sram\\/u_bank_0] sram_x0 sram_y0 sram_x1 sram_y1
lassign [span u_slice_0] slice_x0 slice_y0 slice_x1 slice_y1
set north_west [expr {$slice_x1 - 12.0}]
set north_east [expr {$sram_x0 - $sram_halo}]
set mac_pins [concat mac_burst_start [bus mac_onu_id*] [bus mac_preamble_len*]]
set_io_pin_constraint -region top:$north_west-$north_east -pin_names $mac_pins -group -order
set north_pins {hclk hresetn}
foreach pattern {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata* ahb_irq} {
  lappend north_pins {*}[bus $pattern]
}
set_io_pin_constraint -region top:$north_west-$north_east -pin_names $north_pins -group -order

# east, south of the SRAMs: LDPC in symbol order from the north
set_io_pin_constraint -region right:0-[expr {$sram_y0 - $sram_halo}] \
  -pin_names [lreverse [concat [bus ldpc_soft*] ldpc_valid]] -group -order

# south: scan
set_io_pin_constraint -region bottom:* -pin_names [concat scan_en test_mode [bus scan_in*] [bus scan_out*]] -group -order

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks

save_design

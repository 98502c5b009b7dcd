source $::env(FLOW_LIB)/common.tcl

load_design

proc bus {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set die [[ord::get_db_block] getDieArea]
set height [ord::dbu_to_microns [$die dy]]
set middle [expr {$height / 2.0}]

# west: clock, reset and rate at the middle, the window in symbol order
# from north to south around them
set clocks {rx_fast rx_slow scan_clk rx_rst_n rate_sel rate_ack}
set window [concat [bus win_sample*] win_valid]
set half [expr {[llength $window] / 2}]
set north [lrange $window 0 [expr {$half - 1}]]
set south [lrange $window $half end]
set gap 2.0
set_io_pin_constraint -region left:[expr {$middle - $gap}]-[expr {$middle + $gap}] -pin_names $clocks -group -order
set_io_pin_constraint -region left:[expr {$middle + $gap}]-$height -pin_names [lreverse $north] -group -order
set_io_pin_constraint -region left:0-[expr {$middle - $gap}] -pin_names [lreverse $south] -group -order

# east: each interface in one group
set east {}
foreach pattern {coef_value* train_symbol* train_en cfg_target* cfg_soft_shift* soft_value* soft_valid grad_sum* grad_valid} {
  lappend east {*}[bus $pattern]
}
set_io_pin_constraint -region right:* -pin_names [lreverse $east] -group -order

# south: scan
set_io_pin_constraint -region bottom:* -pin_names [concat scan_en test_mode [bus scan_in*] [bus scan_out*]] -group -order

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks

save_design

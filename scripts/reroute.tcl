# every signal net of the loaded database routed again globally, with the
# level's layers and a share of each layer kept back: the router skips nets
# that have wires, so any detailed route goes first. sourced by
# groute_map.tcl and rc_estimate.tcl
proc reroute_globally {adjustment args} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "result cleared nets=$cleared"
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment $::signal_layers $adjustment
  global_route -allow_congestion {*}$args
}

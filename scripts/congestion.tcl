source flow/lib/platform.tcl

set level $::env(ANALYSIS_LEVEL)
set prefix $::env(ANALYSIS_OUT)/$level
read_db $::env(ANALYSIS_ODB)
source flow/$level/setup.tcl

# the router skips nets that have wires, so the detailed routes are taken out
# of this session's copy and every signal net is routed again globally
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr routed
  }
}
puts "result unrouted nets=$routed"

# the flow's global route settings
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -verbose -congestion_report_file ${prefix}_congestion.rpt

# heat map over the macros' outlines
save_image -width $::env(ANALYSIS_WIDTH) \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Routing Congestion} true} ${prefix}_congestion.png

puts "result done"

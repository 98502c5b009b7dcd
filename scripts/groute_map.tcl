# the global route's congestion map of a level's database: every signal net
# routed again globally with the flow's layers and a given share of each
# layer kept back, then a picture of the whole level and one of a region.
# run with openroad, from the project's root, with:
#   MAP_ODB         the database (after groute or groute_hold, or routed)
#   MAP_FLOW_DIR    the level's settings folder (flow/manama_eq)
#   MAP_ADJUSTMENT  the share kept back; the level's route_adjustment if empty
#   MAP_REGION      a region in um, "x0 y0 x1 y1", for the second picture
#   MAP_OUT         the prefix of the report and the pictures
source flow/lib/platform.tcl
read_db $::env(MAP_ODB)
foreach part {setup clock eco} {
  source $::env(MAP_FLOW_DIR)/$part.tcl
}
set adjustment $route_adjustment
if {[info exists ::env(MAP_ADJUSTMENT)] && $::env(MAP_ADJUSTMENT) ne ""} {
  set adjustment $::env(MAP_ADJUSTMENT)
}
set prefix $::env(MAP_OUT)

source scripts/reroute.tcl
reroute_globally $adjustment -verbose -congestion_report_file ${prefix}_congestion.rpt
puts "result adjustment value=$adjustment"

set options [list -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Routing Congestion} true}]
save_image -width 1200 {*}$options ${prefix}_congestion.png
if {[info exists ::env(MAP_REGION)] && $::env(MAP_REGION) ne ""} {
  save_image -width 1200 -area $::env(MAP_REGION) {*}$options ${prefix}_congestion_region.png
}
puts "result done"

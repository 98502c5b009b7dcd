source $::env(FLOW_LIB)/common.tcl

load_corners
read_built_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![grt::have_routes]} {
  error "the database has no global route"
}

detailed_route -output_drc $reports/route_drc.rpt -or_seed 1 -verbose 1
set violations [detailed_route_num_drvs]
puts "routing violations: $violations"
set handle [open $reports/route.txt w]
puts $handle "violations $violations"
close $handle

save_design

# the global route's parasitic estimate of a routed level, written as a SPEF
# beside the extraction, for scripts/rc_correlation.py. run with openroad from
# the project's root, with:
#   RC_ODB        the routed database
#   RC_FLOW_DIR   the level's settings folder
#   RC_OUT        the SPEF to write
source flow/lib/platform.tcl
read_db $::env(RC_ODB)
foreach part {setup clock eco} {
  source $::env(RC_FLOW_DIR)/$part.tcl
}
foreach file [corner_libs $timing_corner $timing_vts] {
  read_liberty $file
}
foreach file [concat [expr {[info exists macro_libs] ? $macro_libs : {}}] $::env(RC_BLOCK_LIBS)] {
  read_liberty $file
}
source $platform_dir/setRC.tcl

# every net routed again globally with the flow's layers and reserve, as
# the stages after the tree estimate them
source scripts/reroute.tcl
reroute_globally $route_adjustment
estimate_parasitics -global_routing -spef_file $::env(RC_OUT)
puts "result done"

source $::env(FLOW_LIB)/common.tcl

# the clock tree comes with scan stitching and routing
error "clock tree stage not written yet"

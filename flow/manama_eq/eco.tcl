source $::env(FLOW_LIB)/common.tcl

# timing and hold fixes after routing
error "eco stage not written yet"

# the paths that a metal-only change added, with one corner loaded, for its
# run record. run with openroad from the copy's root, with the flow's
# environment and:
#   PATHS_CORNER    SS or FF
#   PATHS_MODE      func_25g, func_12g5 or shift
#   PATHS_SPEF      parasitics of that corner
#   PATHS_REGISTER  the new register's instance
#   PATHS_ENDS      pins that it reaches, as name=pin pairs
source $::env(FLOW_LIB)/common.tcl

set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
read_db $build/final.odb
foreach file [concat [corner_libs $corner $timing_vts] [setup_value macro_libs]] {
  read_liberty $file
}
foreach block [setup_value blocks] {
  read_liberty [string map [list _ss.lib _[string tolower $corner].lib] $::env(FLOW_BLOCK_LIB_$block)]
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/$design/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)
report_checks -path_delay max -group_path_count 1 -format end

proc clock_arrival {pin} {
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin] vertices] 0] rise $side]
    lappend times [format %.1f [sta::time_sta_ui [$path arrival]]]
  }
  return $times
}

proc slack {args} {
  set result {}
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend result none
    } else {
      lappend result [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
    }
  }
  return $result
}

# the clock of the new register against the registers it talks to
set register $::env(PATHS_REGISTER)
puts [format "result clock %s %s %s: arrival %s ps" $mode $corner $register [clock_arrival $register/CLK]]
foreach end $::env(PATHS_ENDS) {
  lassign [split $end =] name pin
  set clock_pin [file dirname $pin]/CLK
  puts [format "result clock %s %s %s: arrival %s ps" $mode $corner $name [clock_arrival $clock_pin]]
}

# into the register, and from it to each end
lassign [slack -to [get_pins $register/D]] setup hold
puts [format "result path %s %s into %s: setup %s ps, hold %s ps" $mode $corner $register $setup $hold]
foreach end $::env(PATHS_ENDS) {
  lassign [split $end =] name pin
  lassign [slack -from [get_pins $register/CLK] -to [get_pins $pin]] setup hold
  puts [format "result path %s %s %s to %s: setup %s ps, hold %s ps" $mode $corner $register $name $setup $hold]
}
report_checks -path_delay min -from [get_pins $register/CLK] -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -to [get_pins $register/D] -group_path_count 1 -format full_clock_expanded -digits 1

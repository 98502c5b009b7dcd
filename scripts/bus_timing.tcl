source flow/lib/platform.tcl
source $platform_dir/liberty_suppressions.tcl

set build $::env(ANALYSIS_BUILD)
set mode $::env(ANALYSIS_MODE)
read_db $build/manama_eq/final.odb
foreach file [corner_libs SS {LVT RVT SLVT}] {
  read_liberty $file
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $build/eq_slice/abstract/eq_slice_ss.lib
read_spef $build/manama_eq/final.spef

set ::clock_tree_built 1
read_sdc constraints/manama_eq/$mode.sdc
set_propagated_clock [all_clocks]
sta::find_timing -full_update

# the slices' timing view keeps both legs of their mux live, so a pin is
# also checked against the other rx clock, which no register of the mode
# uses. only the checks against the mode's own clock count
set clock [dict get {func_25g rx_fast func_12g5 rx_slow} $mode]

proc slack {pin side} {
  set worst {}
  foreach path_end [find_timing_paths -to $pin -path_delay $side -group_path_count 8 -endpoint_path_count 8] {
    if {[get_name [get_property $path_end endpoint_clock]] eq $::clock} {
      set value [get_property $path_end slack]
      if {$worst eq "" || $value < $worst} {
        set worst $value
      }
    }
  }
  if {$worst eq ""} {
    return unconstrained
  }
  return [format %.1f $worst]
}

# every top net into a slice's sample window or coefficient input
foreach slice {u_slice_0 u_slice_1 u_slice_2 u_slice_3} {
  foreach bus {win_sample coef_value} {
    set pins [get_pins $slice/$bus*]
    if {[llength $pins] == 0} {
      error "$slice has no $bus pins"
    }
    foreach pin $pins {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {[$net getWire] eq "NULL"} {
        error "[$net getName] into [get_full_name $pin] has no routed wire"
      }
      puts [format "result pin slice=%s bus=%s pin=%s net=%s setup=%s hold=%s" \
        $slice $bus [get_full_name $pin] [$net getName] [slack $pin max] [slack $pin min]]
    }
  }
}

puts "result done"

source flow/lib/platform.tcl
source $platform_dir/liberty_suppressions.tcl

set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)

read_db $::env(CHECK_DATABASE)
foreach file [corner_libs $corner {LVT RVT SLVT}] {
  read_liberty $file
}
if {$level eq "manama_eq"} {
  read_liberty $lib_dir/fakeram_256x128.lib
}
foreach file $::env(CHECK_LIBS) {
  read_liberty $file
}

# the mode's constraints as the views were written, without drivers
# (TIMING_MODEL is set), and without the derates, which write_timing_model
# leaves out of the views
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
unset_timing_derate

# one worst path for each edge of each port. an input gives the constraint
# that the view's setup and hold arcs hold, an output the clock-to-output
# delay at the load on its net
foreach {port direction clock} $::env(CHECK_PORTS) {
  foreach edge {rise fall} {
    if {$direction eq "input"} {
      foreach {check side} {setup max hold min} {
        set found [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
          -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {[llength $found] == 0} {
          error "no $check path from $port to $clock"
        }
        set path_end [lindex $found 0]
        set points [get_property $path_end points]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set latency [sta::time_sta_ui [$path_end target_clk_delay]]
        set margin [sta::time_sta_ui [$path_end margin]]
        if {$check eq "setup"} {
          set value [expr {$data - $latency + $margin}]
        } else {
          set value [expr {$latency - $data + $margin}]
        }
        puts [format "result input port=%s clock=%s edge=%s check=%s value=%.3f data=%.3f latency=%.3f endpoint=%s" \
          $port $clock $edge $check $value $data $latency [get_full_name [get_property $path_end endpoint]]]
      }
    } else {
      set found [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] \
        -path_delay max -group_path_count 1 -endpoint_path_count 1]
      if {[llength $found] == 0} {
        error "no path from $clock to $port"
      }
      set path_end [lindex $found 0]
      set driver [get_property [lindex [get_property $path_end points] end-1] pin]
      set net [get_nets -of_objects $driver]
      sta::with_output_to_variable text "report_net -digits 4 {[get_full_name $net]}"
      if {![regexp {Total capacitance: ([0-9.]+)} $text -> load]} {
        error "no capacitance for the net of $port"
      }
      puts [format "result output port=%s clock=%s edge=%s value=%.3f load=%s startpoint=%s" \
        $port $clock $edge [sta::time_sta_ui [$path_end data_arrival_time]] $load \
        [get_full_name [get_property $path_end startpoint]]]
    }
  }
}

puts "result done"

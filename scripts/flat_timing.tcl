source [file join [file dirname [info script]] flat_design.tcl]

set prefix $::env(MEASURE_OUTPUT)/${mode}_[string tolower $corner]
set paths $::env(MEASURE_PATHS)

proc partition {pin} {
  if {[regexp {^(u_slice_\d+)/} [get_full_name $pin] -> slice]} {
    return $slice
  }
  return top
}

set boundary [get_pins [lmap slice $slices { string cat $slice /* }]]

foreach {check side} {setup max hold min} {
  # whole design
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {abs($worst) > 1e6} {
    error "no constrained $check path in the flat design"
  }
  puts [format "result slack check=%s wns=%.1f tns=%.1f" $check $worst \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    -fields {hier_pins fanout cap slew} -format full_clock_expanded > ${prefix}_$check.rpt

  # paths across a slice boundary, in the format of the report above
  set found [lrange [find_timing_paths -through $boundary -path_delay $side \
    -group_path_count $paths -endpoint_path_count 1 -sort_by_slack] 0 [expr {$paths - 1}]]
  if {[llength $found] == 0} {
    error "no $check path crosses a slice boundary"
  }
  foreach path_end $found {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    puts [format "result crossing check=%s slack=%.1f from=%s to=%s startpoint=%s endpoint=%s" \
      $check [get_property $path_end slack] [partition $start] [partition $end] \
      [get_full_name $start] [get_full_name $end]]
  }
  sta::redirect_file_begin ${prefix}_${check}_crossing.rpt
  sta::report_path_ends $found
  sta::redirect_file_end
}

puts "result done"

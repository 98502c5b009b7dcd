source [file join [file dirname [info script]] flat_design.tcl]

set synchronizers {u_fast_other_sync u_slow_other_sync u_fast_select_sync u_slow_select_sync}
set muxes [concat u_clock_mux [lmap slice $slices { string cat $slice /u_clock_mux }]]

proc data_pins {cell} {
  set pins {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_register_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc worst_path {args} {
  set found [find_timing_paths {*}$args -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $found] == 0} {
    return {}
  }
  return [lindex $found 0]
}

foreach mux $muxes {
  foreach sync $synchronizers {
    set first [get_cells -quiet "$mux/$sync/stage_reg\\\[0\\\]"]
    set second [get_cells -quiet "$mux/$sync/stage_reg\\\[1\\\]"]
    if {$first eq "" || $second eq ""} {
      error "$mux/$sync has no two stages"
    }

    # settling time, the slack from the first stage to the second
    set settle [worst_path -from $first -to [data_pins $second]]
    if {$settle eq ""} {
      error "no timed path from $mux/$sync/stage_reg\[0\] to its second stage"
    }
    set clock [get_name [get_property $settle endpoint_clock]]
    set period [get_property [get_clocks $clock] period]

    # the register or port that the first stage samples. a path search to
    # that stage crashes sta, so the source is found in the graph alone
    set sources [lsort -unique [lmap pin [get_fanin -to [data_pins $first] -flat -startpoints_only] {
      get_full_name $pin
    }]]

    puts [format "result sync mux=%s sync=%s clock=%s period=%.1f settle=%.1f source=%s" \
      $mux $sync $clock $period [get_property $settle slack] [join $sources ,]]
  }
}

puts "result done"

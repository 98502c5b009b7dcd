source $::env(FLOW_LIB)/common.tcl

# the cells on paths that the extracted routes leave short of setup, and the
# pins near their slew limit, listed for the eco stage. this session extracts, which rewrites the wires, so it
# saves nothing
# the mode's constraints as the sign-off reads them, after the parasitics,
# since their port budgets count from the clock arrival that the wires give
load_design
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# the extraction reaches the timer only through a SPEF
write_spef $build/scratch/eco_paths.spef
read_spef $build/scratch/eco_paths.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts [format "worst setup slack: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# pins whose slew on the extracted routes comes within a fraction of its
# limit, for the eco stage's repeaters. the limits are the libraries', which
# the constraints leave as they are; they are tightened here by that fraction
if {[setup_value eco_slew_fraction] ne ""} {
  set report $build/scratch/eco_slew.rpt
  set_max_transition [expr {$eco_slew_limit * $eco_slew_fraction}] [current_design]
  report_check_types -max_slew -violators -digits 1 > $report
  set handle [open $report]
  set listed {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      lappend listed [list $pin $slew]
    } elseif {[string match *VIOLATED* $line]} {
      error "unparsed slew line: $line"
    }
  }
  close $handle
  set handle [open $::env(ECO_SLEW_PINS) w]
  foreach item $listed {
    puts $handle $item
  }
  close $handle
  puts "pins within [expr {round(100 * (1 - $eco_slew_fraction))}]% of the slew limit: [llength $listed]"
}

if {[setup_value eco_vt_swap_margin] ne ""} {
  set cells [dict create]
  set paths [find_timing_paths -path_delay max -slack_max $eco_vt_swap_margin \
    -group_path_count 1000 -endpoint_path_count 1]
  foreach path_end $paths {
    puts [format "short: %.1f ps at %s" [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]]]
    # the data path alone, from the startpoint on, so that no clock moves
    set pins [[$path_end path] pins]
    set start [lsearch -exact $pins [get_property $path_end startpoint]]
    if {$start < 0} {
      error "no startpoint on the path to [get_full_name [$path_end pin]]"
    }
    if {[lindex $pins 0] eq [$path_end pin]} {
      set pins [lrange $pins 0 $start]
    } else {
      set pins [lrange $pins $start end]
    }
    foreach pin $pins {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      set cell [$inst liberty_cell]
      if {$cell ne "NULL"} {
        dict set cells [[sta::sta_to_db_inst $inst] getName] [get_name $cell]
      }
    }
  }

  set handle [open $::env(ECO_PATH_CELLS) w]
  dict for {name master} $cells {
    puts $handle [list $name $master]
  }
  close $handle
  puts "paths short of $eco_vt_swap_margin ps: [llength $paths], cells on them: [dict size $cells]"
}

source $::env(FLOW_LIB)/common.tcl

# the cells on paths that the extracted routes leave short of setup, listed
# for the eco stage. this session extracts, which rewrites the wires, so it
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

source $::env(FLOW_LIB)/common.tcl

load_corners
read_built_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
define_process_corner -ext_model_index 0 X
set rules $platform_dir/rcx_patterns.rules

extract_parasitics -ext_model_file $rules
report_corners "routed"
set block [ord::get_db_block]

# a round of repair on the extracted routes, with the touched nets routed
# again. the ripped nets are those of every instance that is new or moved
proc eco_round {round} {
  global block hold_margin setup_margin
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
  detailed_placement
  set ripped [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        dict set ripped [$net getName] $net
      }
    }
  }
  dict for {name net} $ripped {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco round $round: [dict size $ripped] nets routed again"
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::reports/eco_drc_$round.rpt -or_seed 1 -verbose 1
  puts "routing violations after eco round $round: [detailed_route_num_drvs]"
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} {
    break
  }
  eco_round $round
  extract_parasitics -ext_model_file $rules
  report_corners "eco round $round"
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports/eco_hold.rpt
global_connect
save_design

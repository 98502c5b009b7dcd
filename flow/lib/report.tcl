source $::env(FLOW_LIB)/common.tcl

load_design
set stage [file rootname [file tail $::env(FLOW_INPUT)]]
set built [expr {$stage in {clock groute route eco final}}]
if {$built} {
  set ::clock_tree_built 1
}
read_constraints
if {$built} {
  set_propagated_clock [all_clocks]
}
switch $stage {
  final { read_spef $build/final.spef }
  groute - route - eco { estimate_parasitics -global_routing }
  default { estimate_parasitics -placement }
}
set prefix $reports/${stage}_$timing_corner

# timing in the main mode
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  -fields {fanout cap slew input_pins} -format full_clock_expanded > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 \
  -fields {fanout cap slew} -format full_clock_expanded > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set wns [expr {min(0.0, $setup)}]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# worst paths by start, end, slack and logic depth
set handle [open ${prefix}_paths.txt w]
puts $handle [format "%-9s %-6s %-50s %s" slack depth startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set depth [expr {[$start is_top_level_port] ? 0 : -1}]
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  puts $handle [format "%-9.1f %-6d %-50s %s" [get_property $path_end slack] $depth \
    [get_full_name $start] [get_full_name [get_property $path_end endpoint]]]
}
close $handle

# cells by kind and threshold voltage, taps left out
set counts [dict create cells 0 flops 0 scan_flops 0 LVT 0 RVT 0 SLVT 0 buffers 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  dict incr counts cells
  if {[string match DFF* $master] || [string match SDF* $master]} {
    dict incr counts flops
  }
  if {[string match SDF* $master]} {
    dict incr counts scan_flops
  }
  if {[string match BUFx* $master]} {
    dict incr counts buffers
  }
  switch -glob $master {
    *_SL {dict incr counts SLVT}
    *_L {dict incr counts LVT}
    *_R {dict incr counts RVT}
  }
}
set slvt_share [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]
set core [core_area]
set area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set macro_area 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
  }
}
set utilization [expr {100.0 * ($area + $macro_area) / $core}]

# routability estimate, not kept
set_routing_layers -signal $signal_layers -clock $clock_layers
set overflow NA
if {$stage in {groute route eco final}} {
  set overflow "see groute"
} elseif {![catch {global_route -allow_congestion -verbose -congestion_report_file ${prefix}_congestion.rpt} message]} {
  set overflow 0
  if {[file exists ${prefix}_congestion.rpt]} {
    set overflow [regexp -all -line {^violation} [read [set congestion [open ${prefix}_congestion.rpt]]]]
    close $congestion
  }
} else {
  puts "global route estimate failed: $message"
}

# picture of the macros and the placement density, without the grid
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} ${prefix}.png

set figures [dict create stage $stage corner $timing_corner sdc $::env(FLOW_SDC) \
  setup_slack_ps [format %.1f $setup] wns_ps [format %.1f $wns] tns_ps [format %.1f $tns] hold_ps [format %.1f $hold] \
  overflow $overflow cell_area_um2 [format %.1f $area] core_area_um2 [format %.1f $core] \
  utilization_pct [format %.1f $utilization] slvt_pct [format %.1f $slvt_share]]
set figures [dict merge $figures $counts]
set handle [open ${prefix}.json w]
set fields {}
dict for {name value} $figures {
  if {[string is double -strict $value]} {
    lappend fields "  \"$name\": $value"
  } else {
    lappend fields "  \"$name\": \"$value\""
  }
}
puts $handle "\{\n[join $fields ",\n"]\n\}"
close $handle
puts [read [set handle [open ${prefix}.json]]]
close $handle

if {$slvt_share > $slvt_limit} {
  error [format "SLVT cells are %.1f%% of all, over the limit of %s%%" $slvt_share $slvt_limit]
}

save_design

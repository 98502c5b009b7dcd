set level $::env(MEASURE_LEVEL)

if {$level eq "flat"} {
  source [file join [file dirname [info script]] flat_design.tcl]
} else {
  source flow/lib/platform.tcl
  source $platform_dir/liberty_suppressions.tcl
  set build $::env(MEASURE_BUILD)
  set mode $::env(MEASURE_MODE)
  set stage $::env(MEASURE_STAGE)
  set slices {}

  set database $build/$level/$stage.odb
  if {![file exists $database]} {
    error "$database does not exist"
  }
  read_db $database
  foreach file [corner_libs SS {LVT RVT SLVT}] {
    read_liberty $file
  }
  if {$level eq "manama_eq"} {
    read_liberty $lib_dir/fakeram_256x128.lib
    read_liberty $build/eq_slice/abstract/eq_slice_ss.lib
  }

  # routed parasitics for the final database. before, the placement
  # estimate with the clock wire of the flow's own tree stage
  if {$stage eq "final"} {
    if {![file exists $build/$level/final.spef]} {
      error "$build/$level/final.spef does not exist"
    }
    read_spef $build/$level/final.spef
  } else {
    foreach part {setup clock eco} {
      source flow/$level/$part.tcl
    }
    source $platform_dir/setRC.tcl
    if {[info exists clock_wire_layer]} {
      set_wire_rc -clock -layer $clock_wire_layer
    }
    estimate_parasitics -placement
  }

  set ::clock_tree_built 1
  read_sdc constraints/$level/$mode.sdc
  set_propagated_clock [all_clocks]
}

# the edge that clocks a register, and none for a clock gate
proc active_edge {pin} {
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# latency from the clock port, midway between the early and the late arrival
# as the sign-off tool counts it, and the buffers on the late path, as
# {clock picoseconds buffers}
proc latency {pin edge} {
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
    if {$path eq "NULL" || ![regexp {(\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
      return {}
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
  }
  set buffers 0
  foreach step [$path pins] {
    set cell [[$step instance] liberty_cell]
    if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      incr buffers
    }
  }
  return [list $clock [sta::time_sta_ui [expr {([lindex $times 0] + [lindex $times 1]) / 2}]] $buffers]
}

proc members {pins group} {
  if {$group eq "top"} {
    return [lsearch -all -inline -regexp -not $pins {^u_slice_\d+/}]
  }
  return [lsearch -all -inline -glob $pins $group/*]
}

proc on_clock {names clock} {
  upvar #0 sinks sinks
  return [lmap name $names {
    if {[lindex [dict get $sinks $name] 0] ne $clock} continue
    set name
  }]
}

proc report_groups {kind clock pins} {
  upvar #0 slices slices
  report_group $kind $clock all $pins
  foreach group [concat top $slices] {
    set found [members $pins $group]
    if {[llength $slices] && [llength $found]} {
      report_group $kind $clock $group $found
    }
  }
}

proc report_group {kind clock group pins} {
  upvar #0 sinks sinks
  set times {}
  foreach pin $pins {
    lappend times [list [lindex [dict get $sinks $pin] 1] $pin]
  }
  set times [lsort -real -index 0 $times]
  set first [lindex $times 0]
  set last [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}[lmap item $times { lindex $item 0 }]] / [llength $times]}]
  puts [format "result %s clock=%s group=%s sinks=%d min=%.1f max=%.1f mean=%.1f skew=%.1f earliest=%s latest=%s" \
    $kind $clock $group [llength $times] [lindex $first 0] [lindex $last 0] $mean \
    [expr {[lindex $last 0] - [lindex $first 0]}] [lindex $first 1] [lindex $last 1]]
}

# sinks
# registers of standard cells behind the clock muxes. the mux's own
# flops run on the raw pin clocks, and macro pins are not flops
sta::find_timing -full_update
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [[$pin instance] liberty_cell]
  if {[string match *u_clock_mux/* $name] || ![string match *_ASAP7_75t_* [$cell name]]} {
    continue
  }
  set edge [active_edge $pin]
  if {$edge eq ""} {
    continue
  }
  set found [latency $pin $edge]
  if {[llength $found] == 3} {
    dict set sinks $name $found
  }
}
if {[dict size $sinks] == 0} {
  error "no register has a propagated clock in $mode"
}

set clocks [lsort -unique [lmap {name found} $sinks { lindex $found 0 }]]
foreach clock $clocks {
  # a register whose clock path holds no buffer or inverter has no tree
  set pins [on_clock [dict keys $sinks] $clock]
  set bare [lmap name $pins { if {[lindex [dict get $sinks $name] 2]} continue; set name }]
  puts "result tree clock=$clock sinks=[llength $pins] unbuffered=[llength $bare] example=[lindex [concat $bare -] 0]"

  report_groups latency $clock $pins
}

# port registers
# registers that launch or capture across a slice boundary. clocks, reset,
# rate handshake and test pins are left out, since they end in synchronizers
# or stay constant
set static {rx_fast rx_slow scan_clk rx_rst_n rate_sel rate_ack test_mode scan_en scan_in scan_out}
set facing {}
foreach slice $slices {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $slice/*] {
    regexp {/([^/\[]+)(\[\d+\])?$} [get_full_name $pin] -> port
    if {$port in $static} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  if {![llength $inputs] || ![llength $outputs]} {
    error "$slice has no data ports"
  }

  set ends [concat [get_fanin -to $inputs -flat -startpoints_only] [get_fanin -to $outputs -flat -startpoints_only]]
  foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanout -from $outputs -flat -endpoints_only]] {
    if {![$pin is_top_level_port]} {
      foreach other [get_pins -of_objects [$pin instance]] {
        if {[get_property $other is_register_clock]} {
          lappend ends $other
        }
      }
    }
  }
  foreach pin $ends {
    set name [get_full_name $pin]
    if {[dict exists $sinks $name]} {
      dict set facing $name 1
    }
  }
}

if {[llength $slices]} {
  if {[dict size $facing] == 0} {
    error "no port register found"
  }
  foreach clock $clocks {
    set pins [on_clock [dict keys $facing] $clock]
    if {[llength $pins]} {
      report_groups ports $clock $pins
    }
  }
}

puts "result done"

# the hold buffers of one stage's database, each with the worst hold path
# through it at the fast corner in one mode. run by scripts/hold_buffers.py,
# which sets the flow's environment for the level, the database
# (FLOW_INPUT), the mode's constraints (FLOW_SDC) and:
#   HOLD_TASK        names: list the hold buffers; paths: list their paths
#   HOLD_PARASITICS  placement, groute, or the SPEF files of the slow and
#                    fast corners, separated by a comma
#   HOLD_OUT         the file to write
source $::env(FLOW_LIB)/common.tcl

set task $::env(HOLD_TASK)
set out [open $::env(HOLD_OUT) w]
set block [ord::get_db_block]

# a hold buffer is one that the repair named so, or the eco stage's own
proc is_hold_buffer {name} {
  return [regexp {^(hold\d+|eco_hold_buffer\d*)$} $name]
}

if {$task eq "names"} {
  read_db $::env(FLOW_INPUT)
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_hold_buffer [$inst getName]]} {
      puts $out "[$inst getName] [[$inst getMaster] getName]"
      incr count
    }
  }
  close $out
  puts "hold buffers: $count"
  puts "result done"
  exit
}
if {$task ne "paths"} {
  error "HOLD_TASK is names or paths, not $task"
}

load_corners
read_built_constraints
set parasitics $::env(HOLD_PARASITICS)
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "groute"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  if {![grt::have_routes]} {
    error "the database has no global route"
  }
  estimate_parasitics -global_routing
} else {
  lassign [split $parasitics ,] slow fast
  read_spef -corner slow $slow
  read_spef -corner fast $fast
}
set block [ord::get_db_block]

# the first cell ahead of a register's clock pin that is not a buffer or an
# inverter of the tree: a clock gate, a mux gate, a block, or a port. through
# the clock gates as well, the root of the register's tree
proc clock_source {pin_name {through_gates 0}} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$iterm getNet]
  for {set depth 0} {$depth < 60} {incr depth} {
    if {$net eq "NULL"} {
      return "none"
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return "port:[$bterm getName]"
      }
      return "none"
    }
    set master [[$driver getMaster] getName]
    if {$through_gates && [string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return "deep"
}

# the clock pin of the register or block that a path starts or ends at
proc clock_pin_of {pin} {
  set inst [get_cells -quiet -of_objects $pin]
  if {[llength $inst] == 0} {
    return ""
  }
  foreach name {CLK clk} {
    set clock [get_pins -quiet [get_full_name $inst]/$name]
    if {[llength $clock] == 1} {
      return [get_full_name $clock]
    }
  }
  return ""
}

set buffers {}
foreach inst [$block getInsts] {
  if {[is_hold_buffer [$inst getName]]} {
    lappend buffers [$inst getName]
  }
}
puts $out [join {buffer slack_ps buffers_delay_ps skew_ps checked_skew_ps launch_ps capture_ps startpoint endpoint
  launch_gate capture_gate launch_root capture_root buffers_on_path} \t]
set sources [dict create]
set unconstrained 0
foreach name $buffers {
  set pin [get_pins $name/Y]
  set ends [find_timing_paths -through $pin -path_delay min -corner fast]
  if {[llength $ends] == 0} {
    incr unconstrained
    puts $out [join [list $name - - - - - - - - - - - - -] \t]
    continue
  }
  # everything of the path end first: a later query of arrivals frees it
  set end [lindex $ends 0]
  set slack [format %.2f [get_property $end slack]]
  # the capture clock as the check sees it: its late arrival, less the
  # reconvergence credit, with the hold uncertainty
  set checked -
  if {[$end is_check]} {
    set checked [expr {([$end data_required_time] - [$end margin]) * 1e12}]
  }
  set points [get_property $end points]
  set start [get_property $end startpoint]
  set stop [get_property $end endpoint]
  # the delay that the hold buffers on the path add: from the pin ahead of
  # each buffer's input, across the wire and the buffer
  set added 0.0
  set on_path 0
  set previous ""
  foreach point $points {
    set point_pin [get_full_name [get_property $point pin]]
    if {[regexp {^(.*)/Y$} $point_pin -> owner] && [is_hold_buffer $owner] && $previous ne ""} {
      set added [expr {$added + [get_property $point arrival] - $previous}]
      incr on_path
    }
    if {![regexp {/A$} $point_pin] || ![is_hold_buffer [regsub {/A$} $point_pin {}]]} {
      set previous [get_property $point arrival]
    }
  }
  set gates {}
  set roots {}
  foreach side [list $start $stop] {
    set clock_pin [clock_pin_of $side]
    if {$clock_pin eq ""} {
      lappend gates port:[get_full_name $side]
      lappend roots port:[get_full_name $side]
      continue
    }
    if {![dict exists $sources $clock_pin]} {
      dict set sources $clock_pin [list [clock_source $clock_pin] [clock_source $clock_pin 1]]
    }
    lassign [dict get $sources $clock_pin] gate root
    lappend gates $gate
    lappend roots $root
  }
  set row [concat $gates $roots]
  # the clocks' early arrivals at FF at the launching and the capturing
  # register's clock pin (the least over the corners, which is the fast
  # corner's), without the derates' spread and the reconvergence credit
  set launch_pin [clock_pin_of $start]
  set capture_pin [clock_pin_of $stop]
  set launch -
  set capture -
  set skew -
  if {$launch_pin ne ""} {
    set launch [format %.2f [get_property [get_pins $launch_pin] arrival_min_rise]]
  }
  if {$capture_pin ne ""} {
    set capture [format %.2f [get_property [get_pins $capture_pin] arrival_min_rise]]
  }
  set checked_skew -
  if {$launch ne "-" && $capture ne "-"} {
    set skew [format %.2f [expr {$capture - $launch}]]
  }
  if {$launch ne "-" && $checked ne "-"} {
    set checked_skew [format %.2f [expr {$checked - $launch}]]
  }
  puts $out [join [list $name $slack [format %.2f $added] \
    $skew $checked_skew $launch $capture [get_full_name $start] [get_full_name $stop] \
    {*}$row $on_path] \t]
}
close $out
puts "hold buffers: [llength $buffers], on no constrained path: $unconstrained"
puts "result done"

source $::env(FLOW_LIB)/common.tcl

# an engineering change on the routed database. a buffer goes at each port
# that meets logic with none between, and the register clock pins that a
# level lists go on a leaf buffer of their own. the cells already placed stay
# where they are, and only the nets whose pins changed are routed again.
#
# extraction rewrites the wires that it measures (OpenROAD issue
# "extract_parasitics corrupts the routing it measures"): a database saved
# after it breaks spacing and area rules by the thousand. this session
# extracts only once the database is saved, for its report

load_corners
read_built_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set touched [dict create]
set added {}

proc touch_net {net} {
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set ::touched [$net getName] $net
  }
}

proc touch_inst {inst} {
  foreach iterm [$inst getITerms] {
    touch_net [$iterm getNet]
  }
}

# an inverter serves as a port's buffer as well
proc is_buffer {master} {
  return [expr {[string match BUF* [$master getName]] || [string match INV* [$master getName]]}]
}

set register_masters [dict create]
foreach cell [all_registers -cells] {
  dict set register_masters [get_property $cell ref_name] 1
}
proc is_register {master} {
  return [dict exists $::register_masters [$master getName]]
}

# the point of a pin or a port, in database units
proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_point {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a point moved inside the core, where a cell can stand
proc inside_core {point} {
  set core [$::block getCoreArea]
  set margin [ord::microns_to_dbu 1.0]
  lassign $point x y
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

global_route -start_incremental

# ports that switch and meet logic with no buffer on their net. the clocks'
# own ports are the trees' roots and keep their drivers, and the ports that
# a level lists as held in every mode need none
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
set port_buffers 0
if {[setup_value eco_port_buffer_cell] ne ""} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports
        || $name in [setup_value eco_port_constants]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    # an output that a register drives has its buffer in that register
    set buffered 0
    foreach iterm $iterms {
      set master [[$iterm getInst] getMaster]
      incr buffered [expr {[is_buffer $master]
        || ([$iterm isOutputSignal] && [$bterm getIoType] eq "OUTPUT" && [is_register $master])}]
    }
    if {$buffered} {
      continue
    }
    # an input's buffer stands at its pin. an output's stands halfway to the
    # cell that drives it, so that neither drives the whole wire
    set point [bterm_point $bterm]
    if {[$bterm getIoType] eq "OUTPUT"} {
      foreach iterm $iterms {
        if {[$iterm isOutputSignal]} {
          lassign [iterm_point $iterm] dx dy
          lassign $point px py
          set point [list [expr {($dx + $px) / 2}] [expr {($dy + $py) / 2}]]
        }
      }
    }
    set location [inside_core $point]
    insert_buffer -net [$net getName] -buffer_cell $eco_port_buffer_cell \
      -location $location -buffer_name eco_port_buffer
    puts "port buffer: $name at $location"
    incr port_buffers
    touch_net $net
    touch_net [$bterm getNet]

    # inputs that a level lists get delay cells after their buffer, for the
    # hold of the registers right behind the pin
    foreach {pattern cell count} [setup_value eco_port_delays] {
      if {[$bterm getIoType] ne "INPUT" || ![string match $pattern $name]} {
        continue
      }
      for {set index 0} {$index < $count} {incr index} {
        set buffer_net ""
        foreach iterm [[$bterm getNet] getITerms] {
          set inst [$iterm getInst]
          if {[string match eco_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
            set buffer_net [[$inst findITerm Y] getNet]
          }
        }
        # the last cell of the chain drives the loads
        while {1} {
          set next ""
          foreach iterm [$buffer_net getITerms] {
            set inst [$iterm getInst]
            if {[string match eco_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
              set next [[$inst findITerm Y] getNet]
            }
          }
          if {$next eq ""} {
            break
          }
          set buffer_net $next
        }
        insert_buffer -net [$buffer_net getName] -buffer_cell $cell -location $location \
          -buffer_name eco_port_delay
        puts "port delay: $name, $cell"
      }
    }
  }
}
puts "port buffers: $port_buffers"

# register clock pins that sit far from the leaf buffer that drives them.
# each group gets one leaf buffer at its centre, on the leaf net of its first
# pin, so that its registers are clocked together
set clock_buffers 0
foreach group [setup_value eco_clock_groups] {
  set first [sta::sta_to_db_pin [get_pins [lindex $group 0]]]
  set leaf [$first getNet]
  set x 0
  set y 0
  foreach pin $group {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    lassign [iterm_point $iterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    touch_net [$iterm getNet]
    if {[$iterm getNet] ne $leaf} {
      $iterm disconnect
      $iterm connect $leaf
    }
  }
  set location [inside_core [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]]
  insert_buffer -load_pins [get_pins $group] -buffer_cell $eco_clock_buffer_cell \
    -location $location -buffer_name eco_clock_buffer -net_name eco_clock_net
  puts "clock leaf buffer on [$leaf getName] for [llength $group] pins at $location"
  incr clock_buffers
}

# the new cells alone are legalized: every placed cell is locked meanwhile
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    touch_inst $inst
    lappend added [$inst getName]
  }
}
check_placement -verbose

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $added] new cells, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
if {[dict size $touched] > 0} {
  detailed_route -output_drc $reports/eco_drc.rpt -or_seed 1 -verbose 1
  set violations [detailed_route_num_drvs]
} else {
  set violations 0
}
puts "routing violations after the eco: $violations"
set handle [open $reports/eco.txt w]
puts $handle "new_cells [llength $added]"
puts $handle "nets_routed [dict size $touched]"
puts $handle "violations $violations"
close $handle
global_connect
check_supplies
save_design

# judged on extracted wires, after the save
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_corners "after the eco"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports/eco_hold.rpt

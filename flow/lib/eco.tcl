source $::env(FLOW_LIB)/common.tcl

# an engineering change on the routed database. the register clock pins
# that a level lists go on a leaf buffer of their own. the cells already placed stay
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

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

# a macro's pin lies far from the instance's centre
proc pin_point {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return [iterm_point $iterm]
}

proc on_block {x y} {
  set clearance [ord::microns_to_dbu 3.0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance &&
        $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} {
      return 1
    }
  }
  return 0
}

proc touch_inst {inst} {
  foreach iterm [$inst getITerms] {
    touch_net [$iterm getNet]
  }
}

source $::env(FLOW_LIB)/ports.tcl

# cells on paths that the extracted routes leave short of setup go to their
# SLVT twin, which keeps the footprint and the pins, so that no wire moves.
# a session of its own extracts and lists them, since extraction rewrites
# the wires of the database it measures
set swapped 0
set swapped_insts {}
set slew_pins {}
if {[setup_value eco_vt_swap_margin] ne "" || [setup_value eco_slew_fraction] ne ""
    || [setup_value eco_hold_margin] ne ""} {
  set ::env(ECO_PATH_CELLS) $build/scratch/eco_path_cells.txt
  set ::env(ECO_SLEW_PINS) $build/scratch/eco_slew_pins.txt
  file delete $::env(ECO_PATH_CELLS) $::env(ECO_SLEW_PINS)
  exec openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) \
    $::env(FLOW_LIB)/eco_paths.tcl >@ stdout 2>@ stderr
  if {[setup_value eco_slew_fraction] ne ""} {
    set handle [open $::env(ECO_SLEW_PINS)]
    set slew_pins [split [string trim [read $handle]] \n]
    close $handle
  }
}
if {[setup_value eco_vt_swap_margin] ne ""} {
  set handle [open $::env(ECO_PATH_CELLS)]
  set listed [split [string trim [read $handle]] \n]
  close $handle
  foreach line $listed {
    lassign $line name master
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
      continue
    }
    set inst [$block findInst $name]
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$inst eq "NULL" || $twin eq "NULL"} {
      error "no instance $name or no SLVT twin of $master"
    }
    if {![$inst swapMaster $twin]} {
      error "$name cannot take ${stem}SL"
    }
    lappend swapped_insts $inst
    incr swapped
  }
  puts "cells swapped to SLVT: $swapped"
}


# a swapped cell's nets are routed again where the swap took their wires
foreach inst $swapped_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
      touch_net $net
    }
  }
}

global_route -start_incremental

# register clock pins that sit far from the leaf buffer that drives them.
# each group gets one leaf buffer on the leaf net of its first pin, so that
# its registers are clocked together. the buffer stands halfway between the
# leaf's driver and the group: at the group, the long wire ahead of it made
# it 80 ps slower at FF and cost hold on the group's scan input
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
  set driver [net_driver_iterm $leaf]
  lassign [iterm_point $driver] dx dy
  set n [llength $group]
  set location [inside_core [list [expr {($dx + $x / $n) / 2}] [expr {($dy + $y / $n) / 2}]]]
  insert_buffer -load_pins [get_pins $group] -buffer_cell $eco_clock_buffer_cell \
    -location $location -buffer_name eco_clock_buffer -net_name eco_clock_net
  puts "clock leaf buffer on [$leaf getName] for [llength $group] pins at $location"
  incr clock_buffers
}

# a signal net whose extracted slew comes near the limit at a load gets a
# repeater halfway between its driver and those loads, which then hang on
# the repeater. clock nets are left to the clock groups above
set repeaters 0
set slew_nets [dict create]
foreach item $slew_pins {
  if {$item eq ""} {
    continue
  }
  lassign $item name slew
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "eco: no pin $name"
  }
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {[$net getSigType] ne "SIGNAL"} {
    puts "eco: $name is on [$net getSigType] net [$net getName], left alone"
    continue
  }
  dict lappend slew_nets [$net getName] [list $iterm $name]
}
dict for {name loads} $slew_nets {
  set net [$block findNet $name]
  set driver [net_driver_iterm $net]
  lassign [pin_point $driver] dx dy
  set x 0
  set y 0
  set load_pins {}
  foreach load $loads {
    lassign $load iterm pin_name
    lassign [pin_point $iterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    lappend load_pins [get_pins $pin_name]
  }
  set n [llength $loads]
  # halfway, or the nearest point off the macros along the way, whose rows
  # the legalizer would otherwise crowd beside them
  set location ""
  foreach share {0.5 0.4 0.6 0.3 0.7 0.2 0.8 0.1 0.9 0.0 1.0} {
    set px [expr {int($dx + $share * ($x / $n - $dx))}]
    set py [expr {int($dy + $share * ($y / $n - $dy))}]
    if {![on_block $px $py]} {
      set location [inside_core [list $px $py]]
      break
    }
  }
  # with no place for a repeater, the driver goes to its SLVT twin, which
  # took cfg_target[2] of the top from 386 to 280 ps
  if {$location eq ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set twin NULL
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
      set twin [[ord::get_db] findMaster ${stem}SL]
    }
    if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
      puts "eco: no place off the macros for a repeater on $name, and no SLVT twin of $master"
      continue
    }
    touch_inst $inst
    puts "eco: no place off the macros for a repeater on $name, [$inst getName] to [$twin getName]"
    continue
  }
  touch_net $net
  insert_buffer -load_pins $load_pins -buffer_cell $eco_slew_buffer_cell \
    -location $location -buffer_name eco_slew_buffer -net_name eco_slew_net
  puts "repeater on $name for $n loads at $location"
  incr repeaters
}

# hold on the extracted routes, where the level asks for it
if {[setup_value eco_hold_margin] ne ""} {
  source $::env(FLOW_LIB)/eco_hold_fix.tcl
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
# an incremental detailed route on the top stopped twice with DRT-1231 on a
# scan enable pin of a net that the eco had not touched. where the level
# asks for it, every wire goes and the router routes all nets again on the
# kept guides
if {[setup_value eco_reroute_all] eq "1"} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: wires of $cleared nets cleared for a whole detailed route"
}
if {[dict size $touched] > 0} {
  detailed_route -output_drc $reports/eco_drc.rpt -or_seed 1 -verbose 1
  set violations [detailed_route_num_drvs]
} else {
  set violations 0
}
puts "routing violations after the eco: $violations"

# every signal net with a load keeps its wire
set open 0
foreach net [$block getNets] {
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getSigType] eq "SIGNAL" && $terms > 1 && [$net getWire] eq "NULL"} {
    if {$open < 10} {
      puts "unrouted net [$net getName]"
    }
    incr open
  }
}
if {$open > 0} {
  error "$open signal nets have no wire after the eco"
}
set handle [open $reports/eco.txt w]
puts $handle "new_cells [llength $added]"
puts $handle "swapped_to_slvt $swapped"
puts $handle "slew_repeaters $repeaters"
if {[setup_value eco_hold_margin] ne ""} {
  puts $handle "hold_buffers $hold_buffers"
  puts $handle "hold_endpoints_short [llength $hold_left]"
}
puts $handle "nets_routed [dict size $touched]"
puts $handle "violations $violations"
close $handle
global_connect
check_supplies
save_design

# judged on extracted wires, after the save
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# the extraction reaches the timer only through a SPEF
write_spef $build/scratch/eco.spef
read_spef $build/scratch/eco.spef
report_corners "after the eco"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports/eco_hold.rpt

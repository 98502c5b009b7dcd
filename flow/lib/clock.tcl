source $::env(FLOW_LIB)/common.tcl

load_corners
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# the sram clock pins come off the tree builder's nets, which would put them
# on a macro tree of their own, clocked well ahead of the registers
set detached {}
foreach {name pin} [setup_value clock_detached] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name to detach"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  lappend detached [list $iterm $driver]
  $iterm disconnect
}

# the hardened blocks' clock pins come off the tree builder's nets too. it
# would take the blocks' timing views for their insertion delay, and, told to
# ignore insertion delays, it would leave the level's own clock gates
# unbalanced. each clock gets a trunk of its own to the blocks after the
# tree, with a buffer beside each block's pin
set block_trunks [dict create]
set block_clock_iterms [dict create]
foreach pin [setup_value clock_block_pins] {
  foreach name [setup_value clock_blocks] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no block $name to detach"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {[dict exists $block_trunks $pin] && [dict get $block_trunks $pin] ne [$net getName]} {
      error "the blocks' $pin pins are on more than one net"
    }
    dict set block_trunks $pin [$net getName]
    dict lappend block_clock_iterms $pin $iterm
    $iterm disconnect
  }
}

# the clock muxes' gates and the clock gates, hand-instantiated at the
# smallest drive, are sized up to SLVT cells of the same footprint of pins
set db [ord::get_db]
foreach {pattern name} [setup_value clock_cell_masters] {
  set master [$db findMaster $name]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      if {![$inst swapMaster $master]} {
        error "[$inst getName] cannot take $name"
      }
      incr swapped
    }
  }
  if {$swapped == 0} {
    error "no clock cell matches $pattern"
  }
  puts "clock cells $pattern: $swapped to $name"
}

# the clock muxes' gates and enable flops stand together beside the clock
# pins, fixed before the tree. placed by their loads, a mux's last gate
# stood over a hundred microns from the others, behind a long weak wire
set mux_cells {}
foreach inst [$block getInsts] {
  foreach pattern [setup_value clock_mux_cells] {
    if {[string match $pattern [$inst getName]]} {
      lappend mux_cells $inst
    }
  }
}
if {[llength [setup_value clock_mux_cells]] > 0} {
  if {[llength $mux_cells] == 0} {
    error "no clock mux cell matches [setup_value clock_mux_cells]"
  }
  set x 0
  set y 0
  foreach port [setup_value clock_mux_ports] {
    set box [[$block findBTerm $port] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength [setup_value clock_mux_ports]]
  set core [$block getCoreArea]
  set margin [ord::microns_to_dbu 1.0]
  set x [expr {min(max($x / $count, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y / $count, [$core yMin] + $margin), [$core yMax] - $margin)}]
  foreach inst $mux_cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  detailed_placement
  foreach inst $mux_cells {
    $inst setPlacementStatus FIRM
    puts "clock mux cell [$inst getName] at [$inst getLocation]"
  }
}

repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}[setup_value clock_tree_args]

# the tree builder delays the clock mux's own flops on the raw clocks to the
# registers' latency. they time the mux enables against the raw clock at the
# mux gates, so their delay buffers are taken out again
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set delays {}
foreach inst [$block getInsts] {
  if {![string match {*u_clock_mux*} [$inst getName]] || ![string match DFF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  while {[set driver [net_driver $net]] ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    if {[string match delaybuf_* [$driver getName]]} {
      dict set delays [$driver getName] $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}
dict for {name buffer} $delays {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach load [$output getITerms] {
    set owner [$load getInst]
    if {$owner eq $buffer} {
      continue
    }
    if {![dict exists $delays [$owner getName]] && ![string match clkbuf_regs_* [$owner getName]]} {
      error "delay buffer $name also clocks [$owner getName]"
    }
  }
}
dict for {name buffer} $delays {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] ne $buffer} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
puts "delay buffers taken off the clock mux flops: [dict size $delays]"

# the tree builder also gives each clock pin's net to the mux gates a root
# buffer and a branch buffer, though the gates stand beside the pins. the two
# put about 30 ps at SS ahead of every register behind the mux. for the pins
# that the level lists, the gates take the pin's net again and the buffers
# go. the mux flops keep their own tree, which clocks them after the gates,
# and so changes their enables later in the low phase at the gates
set port_buffers 0
foreach port [setup_value clock_mux_direct_ports] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no clock pin $port"
  }
  set port_net [$bterm getNet]
  set chain {}
  set gate_pins {}
  set pending [list $port_net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[lsearch -exact $mux_cells $inst] >= 0} {
        if {$net ne $port_net} {
          lappend gate_pins $iterm
        }
      } elseif {[string match clkbuf_* [$inst getName]] && ![string match clkbuf_regs_* [$inst getName]]} {
        lappend chain $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  # only a chain that clocks nothing but mux gates is taken out. a chain
  # that also clocks other cells (at the top, scan_clk's tree also clocks
  # the AHB registers' test clock mux) is left as the tree builder
  # balanced it
  set others {}
  foreach inst $chain {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set owner [$iterm getInst]
      if {$owner ne $inst && [lsearch -exact $chain $owner] < 0 && [lsearch -exact $mux_cells $owner] < 0} {
        lappend others [$owner getName]
      }
    }
  }
  if {[llength $others]} {
    puts "clock pin $port: its buffers also clock [join $others], left as built"
    continue
  }
  foreach iterm $gate_pins {
    $iterm disconnect
    $iterm connect $port_net
  }
  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr port_buffers
  }
  puts "clock pin $port: [llength $gate_pins] mux gate pins on the pin's net, [llength $chain] buffers taken out"
}
if {[llength [setup_value clock_mux_direct_ports]] > 0 && $port_buffers == 0} {
  puts "no buffer between a clock pin and the mux gates"
}

# the mux's last gate is weak, and the tree builder puts its root buffer at
# the centre of the sinks. a strong buffer beside the mux drives that wire.
# it delays every register of the mux alike
if {[llength [setup_value clock_mux_output]] > 0} {
  lassign [setup_value clock_mux_output] pattern pin cell
  set output ""
  foreach inst $mux_cells {
    if {[string match $pattern [$inst getName]]} {
      set output [$inst findITerm $pin]
    }
  }
  if {$output eq ""} {
    error "no clock mux cell matches $pattern"
  }
  lassign [$output getAvgXY] found x y
  insert_buffer -net [[$output getNet] getName] -buffer_cell $cell \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_mux_drive -net_name clock_mux_drive_net
  puts "clock mux drive on [[$output getNet] getName]"
}

# the instance at the root of a tree leaf, through the tree's buffers
proc tree_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# the tree builder may clone a gate at the root of a tree, and the clones
# count as the gate itself
proc tree_name {inst} {
  if {$inst eq ""} {
    return ""
  }
  return [regsub {^clone_\d+_} [$inst getName] {}]
}

# each sram clock pin hangs on the tree of the nearest register of its own
# tree, through a buffer beside the pin
set hung 0
foreach item $detached {
  lassign $item iterm driver
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match {*DFF*} [[$inst getMaster] getName]] && ![string match {SDF*} [[$inst getMaster] getName]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [tree_name [tree_root $clock]] ne [tree_name $driver]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $clock
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register on the tree of [[$iterm getInst] getName]"
  }

  # the sram takes its clock some levels above the leaf, early enough that
  # its 50 ps input hold needs few buffers, with setup slack to spare
  for {set level 0} {$level < $clock_macro_levels} {incr level} {
    set driver [net_driver $best]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set best [[$driver findITerm A] getNet]
  }
  # the level's own buffer for the macros' clock pins, else its leaf buffer
  set macro_buffer [setup_value clock_macro_buffer]
  if {$macro_buffer eq ""} {
    set macro_buffer $clock_leaf_buffer
  }
  set buffer [odb::dbInst_create $block [$db findMaster $macro_buffer] clock_macro_buffer_$hung]
  $buffer setLocation [expr {$pin_x - [ord::microns_to_dbu $clock_leaf_offset]}] \
    [expr {$pin_y - [ord::microns_to_dbu $row_height]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  set net [odb::dbNet_create $block clock_macro_net_$hung]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  incr hung
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

# the blocks' trunks: a root buffer on the clock's own net, west of the
# blocks' pins at their mean height, and a leaf buffer beside each pin
dict for {pin source_name} $block_trunks {
  set source [$block findNet $source_name]
  if {$source eq "NULL"} {
    error "the net $source_name is gone after the tree"
  }
  set iterms [dict get $block_clock_iterms $pin]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set offset [ord::microns_to_dbu $clock_leaf_offset]
  set root [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clock_block_trunk_$pin]
  $root setLocation [expr {max([[$block getCoreArea] xMin], [tcl::mathfunc::min {*}$xs] - $offset)}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $source
  set trunk_net [odb::dbNet_create $block clock_block_trunk_net_$pin]
  $trunk_net setSigType CLOCK
  [$root findITerm Y] connect $trunk_net
  set index 0
  foreach iterm $iterms x $xs y $ys {
    set leaf [odb::dbInst_create $block [$db findMaster $clock_leaf_buffer] clock_block_leaf_${pin}_$index]
    $leaf setLocation [expr {$x - $offset}] $y
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $trunk_net
    set net [odb::dbNet_create $block clock_block_net_${pin}_$index]
    $net setSigType CLOCK
    [$leaf findITerm Y] connect $net
    $iterm connect $net
    incr index
  }
  puts "trunk of $pin to [llength $iterms] block pins"
}

read_built_constraints
estimate_parasitics -placement
report_clock_skew -setup
report_corners "after the tree"
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $reports/clock_tree_setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $reports/clock_tree_hold.rpt

# the top's own tree is delayed at its root until its registers are clocked
# with the slices' registers, which sit behind the slices' own trees
if {[setup_value clock_balance] ne ""} {
  lassign $clock_balance root block_pins view
  set handle [open [file join [file dirname $::env(FLOW_BLOCK_LIB_eq_slice)] $view]]
  set inside [string trim [read $handle]]
  close $handle
  set root_net [get_full_name [get_nets -of_objects [get_pins $root]]]
  for {set step 0} {$step < $clock_balance_limit} {incr step} {
    set arrivals {}
    foreach pin [get_pins $block_pins] {
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        if {$clock eq "rx_fast"} {
          lappend arrivals [sta::time_sta_ui [dict get $corners slow]]
        }
      }
    }
    set slices [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $inside}]
    set own [mean_clock_arrival rx_fast slow]
    puts [format "balance step %d: slice registers at %.1f ps, own registers at %.1f ps" $step $slices $own]
    if {abs($own - $slices) <= $clock_balance_step / 2.0} {
      break
    }
    if {$own < $slices} {
      insert_buffer -net $root_net -buffer_cell $clock_delay_cell \
        -buffer_name clock_balance_$step -net_name clock_balance_net_$step
    } elseif {[dict size $block_trunks] > 0} {
      # the blocks' trunks, every clock alike, ahead of their roots
      foreach pin [dict keys $block_trunks] {
        insert_buffer -load_pins [get_pins clock_block_trunk_$pin/A] -buffer_cell $clock_delay_cell \
          -buffer_name clock_block_balance_${pin}_$step -net_name clock_block_balance_net_${pin}_$step
      }
    } else {
      break
    }
    # the arrivals of the changed tree are searched again
    estimate_parasitics -placement
    sta::worst_slack -max
  }
}

# registers on the level's port paths are clocked within a limit of their
# mean, since the port budgets count from that mean. a late one moves to the
# leaf net of a register nearby on the same tree whose clock comes nearer
# the mean
proc register_latency {pin} {
  foreach {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    if {[dict exists $corners slow]} {
      return [list $clock [sta::time_sta_ui [dict get $corners slow]]]
    }
  }
  return ""
}

proc on_macro {pin} {
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

if {[setup_value clock_port_limit] ne ""} {
  sta::worst_slack -max
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  # the test pins, held in every mode, time no port path
  set held [concat [setup_value port_constants] $scan_enable_port]
  set clock_ports_of_blocks [setup_value clock_block_pins]
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && $name ni $held && ![string match scan_in* $name]} {
      lappend inputs $port
    }
  }
  # the level's own port registers, which the sign-off's port skew counts
  # with a mean of their own, and those that face the blocks, which the
  # spread across the hierarchy counts with the level's own
  set own_ends [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to [all_outputs] -flat -startpoints_only]]
  set ends {}
  # the registers that face the blocks' data pins are port registers too,
  # since the blocks' port budgets count from the same mean
  set block_inputs {}
  set block_outputs {}
  foreach block [setup_value clock_blocks] {
    foreach pin [get_pins $block/*] {
      # supply pins have no timing vertex
      if {[$pin vertices] eq ""} {
        continue
      }
      set port [get_property $pin lib_pin_name]
      regsub {\[.*} $port {} base
      if {$base in [concat $clock_ports_of_blocks $held scan_in scan_out]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend block_inputs $pin
      } else {
        lappend block_outputs $pin
      }
    }
  }
  if {[llength $block_inputs] > 0} {
    lappend ends {*}[get_fanin -to $block_inputs -flat -startpoints_only]
  }
  if {[llength $block_outputs] > 0} {
    lappend ends {*}[get_fanout -from $block_outputs -flat -endpoints_only]
  }
  puts "block data pins facing the level's registers: [llength $block_inputs] in, [llength $block_outputs] out"
  set facing [dict create]
  foreach {group group_ends} [list block $ends own $own_ends] {
    foreach pin $group_ends {
      if {[$pin is_top_level_port] || [on_macro $pin]} {
        continue
      }
      foreach other [get_pins -of_objects [$pin instance]] {
        if {[get_property $other is_register_clock]} {
          set found [register_latency $other]
          if {$found ne ""} {
            # a register on both kinds of path counts as the level's own
            dict set facing [get_full_name $other] [concat $found $group]
          }
        }
      }
    }
  }
  # the means: of each clock's own port registers, and of all its port
  # registers, those facing the blocks included
  set sums [dict create]
  dict for {name found} $facing {
    lassign $found clock latency group
    dict lappend sums [list $clock all] $latency
    if {$group eq "own"} {
      dict lappend sums [list $clock own] $latency
    }
  }
  set means [dict create]
  dict for {key values} $sums {
    dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "port registers on %s (%s): %d, mean %.1f ps" {*}$key [llength $values] [dict get $means $key]]
  }
  set block_limit [setup_value clock_block_port_limit]
  if {$block_limit eq ""} {
    set block_limit $clock_port_limit
  }
  set limits [dict create own $clock_port_limit block $block_limit]

  # register clock pins by leaf net, with their latency, for the search
  set leaves [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {[on_macro $pin]} {
      continue
    }
    set found [register_latency $pin]
    if {$found ne ""} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend leaves [[$iterm getNet] getName] [list $iterm [lindex $found 1]]
    }
  }
  # a target leaf is one whose registers are clocked, on average, within
  # half the limit of the mean, so that a move takes a register near the
  # mean and not merely a few picoseconds earlier. the nearest such leaf
  # within reach is taken, and each leaf takes a few moved registers at
  # most, whose load would make it later
  set reach [ord::microns_to_dbu [setup_value clock_port_reach]]
  set cap [setup_value clock_port_leaf_cap]
  if {$cap eq ""} {
    set cap 6
  }
  set leaf_means [dict create]
  dict for {net members} $leaves {
    set values [lmap member $members { lindex $member 1 }]
    dict set leaf_means $net [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set taken [dict create]
  set moved 0
  dict for {name found} $facing {
    lassign $found clock latency group
    set mean [dict get $means [list $clock [expr {$group eq "own" ? "own" : "all"}]]]
    set limit [dict get $limits $group]
    if {$latency - $mean <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set root [tree_name [tree_root [$iterm getNet]]]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance [expr {$reach + 1}]
    dict for {net members} $leaves {
      set leaf [[ord::get_db_block] findNet $net]
      if {$leaf eq [$iterm getNet] || [tree_name [tree_root $leaf]] ne $root} {
        continue
      }
      if {abs([dict get $leaf_means $net] - $mean) > $limit / 2.0} {
        continue
      }
      if {[dict exists $taken $net] && [dict get $taken $net] >= $cap} {
        continue
      }
      foreach member $members {
        lassign $member other other_latency
        lassign [$other getAvgXY] found ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect $best
      dict incr taken [$best getName]
      incr moved
      puts [format "%s: %.1f ps, to %s (mean %.1f ps, %.1f um away)" $name $latency [$best getName] \
        [dict get $leaf_means [$best getName]] [ord::dbu_to_microns $best_distance]]
    } else {
      puts [format "%s: %.1f ps, no leaf within reach near the mean" $name $latency]
    }
  }
  puts "port registers moved to another leaf: $moved"
  estimate_parasitics -placement
  report_corners "after the port registers"
}

# scan chains stitched again in the tree's order, where the level asks for it
if {[setup_value clock_scan_reorder] eq "1"} {
  source $::env(FLOW_LIB)/scan_reorder.tcl
}

# the tree's buffers are legalized without the placement padding, which
# would push every cell aside
detailed_placement
estimate_parasitics -placement

# setup first, then hold at both corners with a margin for the route
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement -max_displacement $clock_max_displacement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_corners "after repair"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports/clock_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports/clock_hold.rpt
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -violators

global_connect
check_supplies
save_design

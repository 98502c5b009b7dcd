source $::env(FLOW_LIB)/common.tcl

load_design

set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster $lockup_cell]
set gate_master [$db findMaster $scan_gate_cell]
set scan_enable ""

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the mux or test mux at the root of a register's clock, through clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set cell [$driver getInst]
    if {![string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set net [[$cell findITerm CLK] getNet]
  }
  error "no clock root found for [$inst getName]"
}

# the clock gate that drives a register's clock pin, else its tree's root
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return [clock_root $inst]
}

# flops in columns of the given width, up one column and down the next
proc snake {insts width} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set column [expr {$x / $width}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

# an inserted cell, placed at an instance or a point, for the legalizer to move
proc add_cell {master name near} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {[llength $near] == 1} {
    set near [location $near]
  }
  $inst setLocation {*}$near
  $inst setPlacementStatus PLACED
  return $inst
}

# an input pin's net, freed of its tie cell once that drives nothing else
proc take_input {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set ties {}
  foreach other [$net getITerms] {
    if {[string match TIE* [[[$other getInst] getMaster] getName]]} {
      lappend ties [$other getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# a port's net behind its port buffer, emptied of the tie cell that
# synthesis left on it
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers $iterm
    }
  }
  set inner [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
  if {[llength $buffers] == 1 && [llength [$net getITerms]] == 1} {
    set net [[[[lindex $buffers 0] getInst] findITerm $inner] getNet]
  } else {
    # a scan port that synthesis left unused or tied has no buffer yet
    set box [$bterm getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    set buffer [add_cell [[ord::get_db] findMaster $::port_buffer_cell] scan_port_buffer_[string map {[ _ ] {}} $name] [list $x $y]]
    set outer $net
    set net [new_net scan_port_net_[string map {[ _ ] {}} $name]]
    foreach iterm [$outer getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm [expr {$inner eq "Y" ? "A" : "Y"}]] connect $outer
    [$buffer findITerm $inner] connect $net
  }
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  return $net
}

set scan_enable [port_net $scan_enable_port]

# a link from the output net of one element to the scan input of the next,
# with a lockup latch where the clock tree changes
set lockups 0
proc link {from_net from_inst to_iterm} {
  global lockups lockup_master
  set to_inst [$to_iterm getInst]
  if {$from_inst ne "" && [clock_root $from_inst] ne [clock_root $to_inst]} {
    set latch [add_cell $lockup_master scan_lockup_$lockups $from_inst]
    [$latch findITerm D] connect $from_net
    [$latch findITerm CLK] connect [[$from_inst findITerm CLK] getNet]
    set from_net [new_net scan_lockup_${lockups}_q]
    [$latch findITerm Q] connect $from_net
    incr lockups
  }
  take_input $to_iterm
  $to_iterm connect $from_net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  error "no scan flops"
}

# flops into segments, west to east in the slice and north to south in the
# top, each segment grouped by clock tree so that it changes tree once at most
set keyed {}
foreach inst $flops {
  lassign [location $inst] x y
  lappend keyed [list [expr {$scan_split eq "x" ? $x : -$y}] $inst]
}
set sorted {}
foreach item [lsort -integer -index 0 $keyed] {
  lappend sorted [lindex $item 1]
}
set count [llength $sorted]
set width [ord::microns_to_dbu $scan_column]
set segments {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set trees [dict create]
  foreach inst [lrange $sorted $first $last] {
    dict lappend trees [clock_root $inst] $inst
  }
  set order {}
  foreach root [lsort [dict keys $trees]] {
    if {[setup_value scan_order_by_gate] ne "1"} {
      lappend order {*}[snake [dict get $trees $root] $width]
      continue
    }
    # where the level asks for it, the flops of each clock gate follow one
    # another, so that a flop's scan input is launched from its own gate's
    # branch of the tree, and the chain changes branch once for each gate
    set gates [dict create]
    foreach inst [dict get $trees $root] {
      dict lappend gates [clock_gate $inst] $inst
    }
    foreach gate [lsort [dict keys $gates]] {
      lappend order {*}[snake [dict get $gates $gate] $width]
    }
  }

  # the chain starts at whichever end lies nearer its scan_in pin
  set box [[$block findBTerm scan_in\[$chain\]] getBBox]
  set distances {}
  foreach inst [list [lindex $order 0] [lindex $order end]] {
    lassign [location $inst] x y
    lappend distances [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
  }
  if {[lindex $distances 1] < [lindex $distances 0]} {
    set order [lreverse $order]
  }
  lappend segments $order
}

set handle [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $segments $chain]
  set net [port_net scan_in\[$chain\]]
  set previous ""
  foreach inst $order {
    link $net $previous [$inst findITerm SI]
    set net [[$inst findITerm QN] getNet]
    set previous $inst
  }

  # the segment's end: the slice's chain where the top hands over, else the
  # level's scan output. both are gated by scan_en, which holds them low
  # outside shift
  if {[info exists scan_handover]} {
    lassign [lindex $scan_handover $chain] slice pin
    set target [[$block findInst $slice] findITerm $pin]
  } else {
    set target ""
  }
  set gate [add_cell $gate_master scan_out_gate_$chain [lindex $order end]]
  if {$target ne ""} {
    # the slice's tree is not the top's, so a lockup latch comes first
    set latch [add_cell $lockup_master scan_lockup_$lockups [lindex $order end]]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[[lindex $order end] findITerm CLK] getNet]
    set net [new_net scan_lockup_${lockups}_q]
    [$latch findITerm Q] connect $net
    incr lockups
  }
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  if {$target ne ""} {
    set out [new_net scan_handover_$chain]
    [$gate findITerm Y] connect $out
    take_input $target
    $target connect $out
  } else {
    [$gate findITerm Y] connect [port_net scan_out\[$chain\]]
  }
  puts $handle "chain $chain length [llength $order]"
}

# the top's scan outputs come from the slices' chains. each gets a gate on
# scan_en beside its pin, so that case analysis makes it a constant outside
# shift, as it is in the slices
if {[info exists scan_handover]} {
  foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} {
      continue
    }
    set net [port_net [$bterm getName]]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    set name [string map {[ _ ] {}} [$bterm getName]]
    set gate [add_cell $gate_master ${name}_gate [list $x $y]]
    set inner [new_net ${name}_chain]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $inner
      }
    }
    [$gate findITerm A] connect $inner
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $net
    puts $handle "gate [$gate getName] on [$bterm getName]"
  }
}
puts $handle "lockups $lockups"
close $handle
puts [read [set handle [open $reports/scan_chains.txt]]]
close $handle

# every scan flop is on a chain, and no scan input is left on its own flop
set loose 0
foreach inst $flops {
  set si [$inst findITerm SI]
  if {[$si getNet] eq [[$inst findITerm QN] getNet]} {
    incr loose
  }
}
if {$loose > 0} {
  error "$loose scan flops are still looped on themselves"
}

detailed_placement
check_placement -verbose
global_connect
check_supplies

write_verilog $build/scan_chains.v
save_design

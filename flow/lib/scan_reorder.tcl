# sourced by the clock stage where a level sets clock_scan_reorder: once the
# tree is built, the flops of each run of a scan chain (the flops between two
# lockup latches, or between a latch and the chain's end, which share one
# tree) are stitched again in the order of the tree: by the clock path from
# the tree's root to each flop's leaf, so that scan neighbours share their
# leaf, or else the deepest branch that they can. a scan path then launches
# and captures on a common clock path, whose delay the hold check counts
# once (reconvergence), and needs few hold buffers. the runs keep their
# flops, their ends and their lockup latches; the chains keep their length.

# the clock path of a register, root first: the drivers of the tree's nets
# from the register's leaf up to the first cell that is not a buffer, an
# inverter or a clock gate
proc scan_clock_path {inst} {
  set net [[$inst findITerm CLK] getNet]
  set path {}
  for {set depth 0} {$depth < 60} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    set path [linsert $path 0 [$driver getName]]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $path
}

proc scan_flop {inst} {
  return [expr {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]}]
}

# the scan flop whose scan input hangs on a net, if any
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [scan_flop [$iterm getInst]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc scan_predecessor {inst} {
  set net [[$inst findITerm SI] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [scan_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "QN"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the pin that takes a run's last flop's scan output: a lockup latch's input,
# a scan-out gate's input, or nothing
proc scan_run_end {net} {
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[string match scan_lockup_* $name] && [[$iterm getMTerm] getName] eq "D"} {
      return $iterm
    }
    if {[string match scan_out_gate_* $name] && [[$iterm getMTerm] getName] eq "A"} {
      return $iterm
    }
  }
  return ""
}

set scan_runs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![scan_flop $inst] || [scan_predecessor $inst] ne ""} {
    continue
  }
  set run [list $inst]
  set current $inst
  while {[set next [scan_successor [[$current findITerm QN] getNet]]] ne ""} {
    lappend run $next
    set current $next
    if {[llength $run] > 100000} {
      error "scan reorder: a loop in the chain from [$inst getName]"
    }
  }
  lappend scan_runs $run
}

set reordered 0
set flops 0
set width [ord::microns_to_dbu 10.0]
foreach run $scan_runs {
  incr flops [llength $run]
  if {[llength $run] < 3} {
    continue
  }
  set first [lindex $run 0]
  set last [lindex $run end]
  set input [[$first findITerm SI] getNet]
  set end_pin [scan_run_end [[$last findITerm QN] getNet]]
  if {$end_pin eq ""} {
    error "scan reorder: no lockup latch or scan-out gate after [$last getName]"
  }
  # the key of each flop: its clock path, then its place along a snake of
  # 10 um columns, for a short wire between neighbours on one leaf
  set keyed {}
  foreach inst $run {
    set box [$inst getBBox]
    set column [expr {[$box xMin] / $width}]
    set along [expr {$column % 2 ? -[$box yMin] : [$box yMin]}]
    lappend keyed [list [join [scan_clock_path $inst] " "] $column $along $inst]
  }
  set order {}
  foreach item [lsort -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]] {
    lappend order [lindex $item 3]
  }
  if {$order eq $run} {
    continue
  }
  # the run's input goes to the new first flop, each flop's scan output to
  # the next one's scan input, and the last one's to the run's end
  set net $input
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $end_pin disconnect
  $end_pin connect $net
  incr reordered
}
puts "scan reorder: [llength $scan_runs] runs of $flops flops, $reordered stitched again in the tree's order"

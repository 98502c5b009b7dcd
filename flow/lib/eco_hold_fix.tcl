# sourced by the eco stage where a level sets eco_hold_margin: the hold
# endpoints that the extracted routes leave within that margin, in any mode
# of eco_hold_modes, get a chain of hold buffers just ahead of them, each
# buffer good for eco_hold_buffer_delay at the fast corner. a chain is
# shortened so that it costs the endpoint's setup slack at the slow corner at
# most eco_hold_setup_share of it, at eco_hold_buffer_setup_delay a buffer.
# the lists come from sessions of their own on the paths session's
# extraction (eco_hold.tcl), one a mode
set hold_endpoints [dict create]
set hold_spef $build/scratch/eco_paths.spef
if {![file exists $hold_spef]} {
  error "eco hold: no extraction at $hold_spef"
}
foreach mode $eco_hold_modes {
  set listing $build/scratch/eco_hold_$mode.txt
  file delete $listing
  set sdc [file join [file dirname $::env(FLOW_SDC)] $mode.sdc]
  if {![file exists $sdc]} {
    error "eco hold: no constraints $sdc"
  }
  exec env FLOW_SDC=$sdc FLOW_MODE=$mode ECO_HOLD_SPEF=$hold_spef ECO_HOLD_OUT=$listing \
    openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) \
    $::env(FLOW_LIB)/eco_hold.tcl >@ stdout 2>@ stderr
  set handle [open $listing]
  foreach line [split [string trim [read $handle]] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line pin slack setup
    if {![dict exists $hold_endpoints $pin]} {
      dict set hold_endpoints $pin [list $slack $setup]
    } else {
      lassign [dict get $hold_endpoints $pin] old_slack old_setup
      dict set hold_endpoints $pin [list [expr {min($slack, $old_slack)}] [expr {min($setup, $old_setup)}]]
    }
  }
  close $handle
}

set hold_buffers 0
set hold_short 0
set hold_left {}
dict for {name figures} $hold_endpoints {
  lassign $figures slack setup
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    # a port's hold is the port budget's, which the port buffers meet
    lappend hold_left "$name (no cell pin, [format %.1f $slack] ps)"
    continue
  }
  set needed [expr {int(ceil(($eco_hold_margin - $slack) / $eco_hold_buffer_delay))}]
  set allowed [expr {int(floor($setup * $eco_hold_setup_share / $eco_hold_buffer_setup_delay))}]
  set count [expr {min($needed, max($allowed, 0))}]
  if {$count < $needed} {
    incr hold_short
    lappend hold_left "$name (hold [format %.1f $slack] ps, setup [format %.1f $setup] ps, $count of $needed buffers)"
  }
  if {$count <= 0} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {[$net getSigType] ne "SIGNAL"} {
    lappend hold_left "$name (on [$net getSigType] net [$net getName])"
    continue
  }
  touch_net $net
  # at the endpoint's own cell, for the legalizer to set beside it. at a
  # macro's pin, the nearest point off the macros towards the net's driver
  set location ""
  if {![[[$iterm getInst] getMaster] isBlock]} {
    set location [inside_core [iterm_point $iterm]]
  } else {
    set driver [net_driver_iterm $net]
    lassign [pin_point $driver] dx dy
    lassign [pin_point $iterm] px py
    foreach share {1.0 0.9 0.8 0.7 0.6 0.5 0.4 0.3 0.2 0.1 0.0} {
      set x [expr {int($dx + $share * ($px - $dx))}]
      set y [expr {int($dy + $share * ($py - $dy))}]
      if {![on_block $x $y]} {
        set location [inside_core [list $x $y]]
        break
      }
    }
  }
  if {$location eq ""} {
    lappend hold_left "$name (no place off the macros)"
    continue
  }
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins $pin -buffer_cell $eco_hold_buffer_cell -location $location \
      -buffer_name eco_hold_buffer -net_name eco_hold_net
    incr hold_buffers
  }
}
puts "eco: $hold_buffers hold buffers at [dict size $hold_endpoints] endpoints within $eco_hold_margin ps of a hold miss in [join $eco_hold_modes {, }]"
foreach item $hold_left {
  puts "eco hold, left short: $item"
}

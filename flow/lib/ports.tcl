# buffers at the ports of a level, for the stages that insert them

# an inverter serves as a port's buffer as well
proc is_buffer {master} {
  return [expr {[string match BUF* [$master getName]] || [string match INV* [$master getName]]}]
}

proc is_register {master} {
  if {![info exists ::register_masters]} {
    set ::register_masters [dict create]
    foreach cell [all_registers -cells] {
      dict set ::register_masters [get_property $cell ref_name] 1
    }
  }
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
  set core [[ord::get_db_block] getCoreArea]
  set margin [ord::microns_to_dbu 1.0]
  lassign $point x y
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ports that switch and meet logic with no buffer on their net. the clocks'
# own ports are the trees' roots and keep their drivers, and the ports that
# a level lists as held in every mode need none
proc insert_port_buffers {prefix} {
  set block [ord::get_db_block]
  set changed {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_name $source]
    }
  }
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports
        || $name in [setup_value port_constants]} {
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
    insert_buffer -net [$net getName] -buffer_cell $::port_buffer_cell \
      -location $location -buffer_name ${prefix}_port_buffer
    puts "port buffer: $name at $location"
    incr port_buffers
    lappend changed $net [$bterm getNet]

    # inputs that a level lists get delay cells after their buffer, for the
    # hold of the registers right behind the pin
    foreach {pattern cell count} [setup_value port_delays] {
      if {[$bterm getIoType] ne "INPUT" || ![string match $pattern $name]} {
        continue
      }
      for {set index 0} {$index < $count} {incr index} {
        set buffer_net ""
        foreach iterm [[$bterm getNet] getITerms] {
          set inst [$iterm getInst]
          if {[string match ${prefix}_port_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
            set buffer_net [[$inst findITerm Y] getNet]
          }
        }
        # the last cell of the chain drives the loads
        while {1} {
          set next ""
          foreach iterm [$buffer_net getITerms] {
            set inst [$iterm getInst]
            if {[string match ${prefix}_port_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
              set next [[$inst findITerm Y] getNet]
            }
          }
          if {$next eq ""} {
            break
          }
          set buffer_net $next
        }
        insert_buffer -net [$buffer_net getName] -buffer_cell $cell -location $location \
          -buffer_name ${prefix}_port_delay
        puts "port delay: $name, $cell"
      }
    }
  }
  puts "port buffers: $port_buffers"
  return $changed
}


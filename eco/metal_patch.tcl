source $::env(FLOW_LIB)/common.tcl

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# the spares and their tie nets are do-not-touch, so that no repair takes
# them. the flag is lifted for the edit and set again after it
set untouched {}
proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::untouched $object
  }
}

# a name from the netlist, such as u_ahb/u_rx/cfg_hold_reg, is kept with
# escaped dividers and brackets in the database, as the flow's nets are
proc find_net {name} {
  set name [string map {/ \\/ [ \\[ ] \\]} $name]
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    puts "new net $name"
  }
  return $net
}

# the mapping: spares take every connection from it, and the cells of the
# design that it names move the listed pins to new nets
set changed {}
set spares {}
set handle [open $::env(ECO_MAPPING)]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line "\t"] kind name master purpose connections
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "$name is a [[$inst getMaster] getName], the mapping says $master"
  }
  if {$kind eq "spare"} {
    if {![string match spare_* $name]} {
      error "$name is no spare cell"
    }
    lappend spares $name
    release $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {[$iterm getNet] ne "NULL"} {
          lappend changed [[$iterm getNet] getName]
          release [$iterm getNet]
          $iterm disconnect
        }
      }
    }
  } elseif {$kind ne "move"} {
    error "unknown kind $kind"
  }
  foreach connection $connections {
    lassign [split $connection =] pin net_name
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "no pin $name/$pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      lappend changed [[$iterm getNet] getName]
      release [$iterm getNet]
      $iterm disconnect
    }
    set net [find_net $net_name]
    release $net
    $iterm connect $net
    lappend changed [$net getName]
    puts "connect $name/$pin $net_name"
  }
}
close $handle

# every net that lost or gained a pin is routed again, and no other
set changed [lsort -unique $changed]
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    error "net $name is left without pins"
  }
}
foreach object $untouched {
  $object setDoNotTouch 1
}
set handle [open $::env(FLOW_BUILD)/eco_nets.txt w]
puts $handle [join $changed "\n"]
close $handle
puts "spares used: [llength $spares], nets to route: [llength $changed]"

write_def $::env(FLOW_BUILD)/eco_patch.def
write_db $::env(FLOW_BUILD)/eco_patch.odb

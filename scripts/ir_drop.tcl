source flow/lib/platform.tcl

set net_name $::env(ANALYSIS_NET)
read_db $::env(ANALYSIS_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# wire resistance
# the platform's values go straight into the layers, in ohms per square and
# per cut. set_layer_rc would need the kit's Liberty in the session, and with
# it loaded the solver gave a drop of 50% on this grid
proc layer_rc {args} {
  set options [dict create {*}$args]
  if {![dict exists $options -resistance]} {
    return
  }
  set kilohms [dict get $options -resistance]
  if {[dict exists $options -via]} {
    [$::tech findLayer [dict get $options -via]] setResistance [expr {$kilohms * 1e3}]
  } else {
    set layer [$::tech findLayer [dict get $options -layer]]
    set width [expr {double([$layer getWidth]) / [$::tech getDbUnitsPerMicron]}]
    $layer setResistance [expr {$kilohms * 1e3 * $width}]
  }
}
set rules [interp create]
$rules alias set_layer_rc layer_rc
$rules alias set_wire_rc list
$rules eval [list source $platform_dir/setRC.tcl]
interp delete $rules

# M8 and M9 have no resistance in the platform, and the solver stops on them
# (PSM-0021), so they take the extraction rules' values
layer_rc -layer M8 -resistance 8.4e-3
layer_rc -layer M9 -resistance 8.9e-3
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getResistance] > 0} {
    puts "result layer name=[$layer getName] ohms=[$layer getResistance]"
  }
}

# supplies at TT
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $::env(ANALYSIS_VOLTS) }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# instance power from the table, by plain name
set watts [dict create]
set handle [open $::env(ANALYSIS_POWERS)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name cell power
  dict set watts $name $power
}
close $handle

set found 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    incr found
  }
}
if {$found != [dict size $watts]} {
  error "[expr {[dict size $watts] - $found}] instances of the power table are not in the database"
}
puts "result powered instances=$found"

# fed over the net's pins, which are the top's M9 straps, as in the sign-off run
analyze_power_grid -net $net_name -voltage_file $::env(ANALYSIS_OUT)/$net_name.voltage.csv

puts "result done"

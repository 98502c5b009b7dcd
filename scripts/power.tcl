source flow/lib/platform.tcl
source $platform_dir/liberty_suppressions.tcl

set build $::env(ANALYSIS_BUILD)
set level $::env(ANALYSIS_LEVEL)
set out $::env(ANALYSIS_OUT)
set mode $::env(ANALYSIS_MODE)

foreach file [corner_libs TT {LVT RVT SLVT}] {
  read_liberty $file
}
if {$level eq "manama_eq"} {
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $build/eq_slice/abstract/eq_slice_tt.lib
}
read_db $build/$level/final.odb
read_spef $build/$level/final.spef

set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]

# instances by plain name
set cells [dict create]
foreach inst [get_cells *] {
  dict set cells [string map {\\ {}} [get_full_name $inst]] $inst
}

# activity of one copy at a time, in transitions per ns. the rest is
# propagated from these through the netlist
set_cmd_units -time ns
foreach copy $::env(ANALYSIS_COPIES) {
  set handle [open $out/activity_${mode}_${copy}.txt]
  set pins 0
  while {[gets $handle line] >= 0} {
    lassign $line kind name pin density duty
    if {$kind eq "port"} {
      set_power_activity -input_ports [get_ports $name] -density $density -duty $duty
      continue
    }
    if {![dict exists $cells $name]} {
      error "register $name of the activity file is not in the database"
    }
    set found {}
    foreach candidate [get_pins -of_objects [dict get $cells $name]] {
      if {[get_property $candidate lib_pin_name] eq $pin} {
        lappend found $candidate
      }
    }
    if {[llength $found] != 1} {
      error "$name has no pin $pin"
    }
    set_power_activity -pins $found -density $density -duty $duty
    incr pins
  }
  close $handle
  report_power -digits 6 > $out/power_${mode}_${copy}.rpt
  puts "result power copy=$copy pins=$pins"
}

puts "result done"

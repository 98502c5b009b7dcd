source $::env(FLOW_LIB)/platform.tcl
# the level's settings: its setup, then its clock-tree plan and its
# engineering-change settings
foreach part {setup clock eco} {
  source $::env(FLOW_DIR)/$part.tcl
}

set build $::env(FLOW_BUILD)
set reports $build/reports
set_thread_count $::env(FLOW_THREADS)
source $platform_dir/liberty_suppressions.tcl

proc block_lefs {} {
  set files {}
  foreach block [setup_value blocks] {
    lappend files $::env(FLOW_BLOCK_LEF_$block)
  }
  return [concat [setup_value macro_lefs] $files]
}

proc block_libs {} {
  set files {}
  foreach block [setup_value blocks] {
    lappend files $::env(FLOW_BLOCK_LIB_$block)
  }
  return [concat [setup_value macro_libs] $files]
}

proc setup_value {name} {
  if {[info exists ::$name]} {
    return [set ::$name]
  }
  return {}
}

# the stage's input: the netlist after synthesis, else the last database
proc load_design {} {
  set input $::env(FLOW_INPUT)
  if {[file extension $input] eq ".v"} {
    read_lef $::tech_lef
    foreach file [concat $::cell_lefs [block_lefs]] {
      read_lef $file
    }
    read_timing_views
    read_verilog $input
    link_design $::design
  } else {
    read_db $input
    read_timing_views
  }
}

proc read_timing_views {} {
  foreach file [concat [corner_libs $::timing_corner $::timing_vts] [block_libs]] {
    read_liberty $file
  }
}

# constraints, parasitics estimate and the implementation's derates
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::platform_dir/setRC.tcl
  set_timing_derate -early -cell_delay $::derate_early
  set_timing_derate -late -cell_delay $::derate_late
  set_timing_derate -early -net_delay $::derate_early
  set_timing_derate -late -net_delay $::derate_late
  set_dont_use $::dont_use_cells
}

# a database for the chain, a marker for a stage that only reports
proc save_design {} {
  if {[string match *.odb.partial $::env(FLOW_OUTPUT)]} {
    write_db $::env(FLOW_OUTPUT)
  } else {
    close [open $::env(FLOW_OUTPUT) w]
  }
}

proc core_area {} {
  set box [[ord::get_db_block] getCoreArea]
  return [expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

# checks that stop the flow
# supply pins on their nets, and with placed cells the grid's shapes too
proc check_supplies {{shapes 1}} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$loose < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr loose
      }
    }
  }
  if {$loose > 0} {
    error "$loose supply pins are not connected"
  }
  if {!$shapes} {
    return
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::reports/$::env(FLOW_STAGE)_grid_$net.rpt
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "[$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] lies outside the core"
    }
    foreach other $macros {
      set shared [$other getBBox]
      if {[$inst getName] < [$other getName]
          && [$box xMax] > [$shared xMin] && [$shared xMax] > [$box xMin]
          && [$box yMax] > [$shared yMin] && [$shared yMax] > [$box yMin]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  foreach fault $faults {
    puts "illegal macro placement: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] illegal macro placements"
  }
}

# endpoints without a constraint, listed, and an error where asked for
proc check_endpoints {{fatal 1}} {
  set report [sta::with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}]
  puts $text
  if {[regexp {There are (\d+) unconstrained endpoints} $text -> count] && $fatal} {
    error "$count unconstrained endpoints"
  }
}

# the slow and fast corners together, for the stages that repair hold. a
# block's fast view lies beside its slow one
proc load_corners {} {
  read_db $::env(FLOW_INPUT)
  define_corners slow fast
  foreach corner {slow fast} name {SS FF} {
    foreach file [corner_libs $name $::timing_vts] {
      read_liberty -corner $corner $file
    }
    foreach file [setup_value macro_libs] {
      read_liberty -corner $corner $file
    }
    foreach block [setup_value blocks] {
      read_liberty -corner $corner [string map [list _ss.lib _[string tolower $name].lib] $::env(FLOW_BLOCK_LIB_$block)]
    }
  }
}

# constraints once the tree is built: the port budgets then count from the
# registers' mean arrival. scan_en is freed, so that the scan paths get
# setup and hold repair in the same session as the mission paths
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports [list $::scan_enable_port scan_in*]]
  set_wire_rc -clock -layer $::clock_wire_layer
}

# slack at each corner, in the log
proc report_corners {label} {
  foreach corner {slow fast} {
    puts [format "%s %s: setup %.1f ps, hold %.1f ps, tns %.1f ps" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
      [sta::total_negative_slack -max -corner $corner]]
  }
}

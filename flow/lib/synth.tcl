source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_DIR)/setup.tcl

set build $::env(FLOW_BUILD)
set libs [corner_libs $synth_corner $synth_vts]
set flop_lib [lindex [corner_libs $synth_corner [lindex $synth_vts 0]] end]
set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use -dont_use $pattern
}

# cells and macros as black boxes
foreach file [concat $libs $synth_macro_libs] {
  yosys read_liberty -overwrite -setattr liberty_cell -lib $file
}

# sources, from a private copy of rtl/ when another sizing is asked for
set sources {}
foreach file $synth_sources {
  if {[info exists ::env(FLOW_RTL_DIR)] && [string match rtl/* $file]} {
    set file $::env(FLOW_RTL_DIR)/[string range $file 4 end]
  }
  lappend sources $file
}
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
yosys read_slang {*}$slang_args {*}$sources
yosys setattr -unset init
yosys hierarchy -check -top $design

# black boxes keep their ports and lose the parameters that the reader
# copied from their bodies
foreach module $synth_blackboxes {
  set body [yosys tee -q -s result.string dump t:$module]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $body] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    yosys setparam -unset $name t:$module
  }
}

# generic synthesis, flattened with hierarchical names. the clock and reset
# wrappers stay apart until mapping is done, so that a register that drives
# one of their ports can still be told from the port
yosys scratchpad -set flatten.separator /
yosys setattr -mod -set keep_hierarchy 1 eq_sync* eq_reset_sync* eq_clock_mux* eq_clock_gate*
# copies of a register that the RTL keeps apart, for fanout, are not merged
if {[llength $synth_keep_registers] > 0} {
  yosys proc
  foreach pattern $synth_keep_registers {
    yosys setattr -set keep 1 w:$pattern %ci1 t:\$dff %i
  }
}
yosys synth -flatten -noabc -top $design -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
yosys chformal -remove

# registers take the name of the signal they hold in their own module, as
# name_reg[index]. this must come before a purge of the wires
yosys write_json $build/scratch/registers.json
foreach line [split [exec python3 $::env(FLOW_LIB)/register_names.py $build/scratch/registers.json] "\n"] {
  lassign [split $line "\t"] module old new
  yosys cd $module
  yosys rename $old $new
  yosys cd
}
file delete $build/scratch/registers.json
yosys opt -purge

# flops, then logic for delay at the fastest clock
yosys dfflibmap -liberty $flop_lib {*}$dont_use
yosys opt
yosys setundef -zero
set constraints $build/scratch/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load $synth_abc_load"
close $handle
set abc_libs {}
foreach file $libs {
  lappend abc_libs -liberty $file
}
yosys abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$abc_libs {*}$dont_use \
  -constr $constraints -D $synth_clock_period
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell {*}$tie_high_cell H -locell {*}$tie_low_cell L
yosys setattr -mod -unset keep_hierarchy
yosys flatten
yosys opt_clean -purge
yosys insbuf -buf {*}$buffer_cell A Y

# reports
set stat_libs {}
foreach file [concat $libs $synth_macro_libs] {
  lappend stat_libs -liberty $file
}
yosys tee -o $build/reports/synth_check.txt check
yosys tee -o $build/reports/synth_stat.txt stat {*}$stat_libs
yosys check -assert -mapped
yosys write_verilog -noattr -noexpr -nohex -nodec $::env(FLOW_OUTPUT)

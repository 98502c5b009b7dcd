source $::env(FLOW_LIB)/common.tcl

load_design

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "no net $scan_enable_port for the scan enables"
}

# every DFFHQN becomes the SDFH of the same drive and threshold, under the
# same name. the clock-mux flops and the synchronizers' first stages stay
# plain, so that no chain passes through them
set kept [dict create]
foreach pattern $scan_keep_patterns {
  dict set kept $pattern 0
}
set swapped 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    continue
  }
  set keep ""
  foreach pattern $scan_keep_patterns {
    if {[string match $pattern $name]} {
      set keep $pattern
      break
    }
  }
  if {$keep ne ""} {
    dict incr kept $keep
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_flop [odb::dbInst_create $block $scan_master scan_swap_$swapped]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # scan-in is held on the flop's own output until the chains are stitched,
  # which adds the same load as a chain and no tie cells
  [$scan_flop findITerm SI] connect [[$inst findITerm QN] getNet]
  set db_name [$inst getName]
  odb::dbInst_destroy $inst
  $scan_flop rename $db_name
  incr swapped
}

set plain [llength [get_cells -filter "ref_name =~ DFF*"]]
puts "scan flops: $swapped, plain flops: $plain"
dict for {pattern count} $kept {
  puts "kept plain by $pattern: $count"
  if {$count == 0} {
    error "scan exception $pattern matches no flop"
  }
}
if {$swapped == 0} {
  error "no flop was replaced"
}

set handle [open $reports/scan.txt w]
puts $handle "scan_flops $swapped"
puts $handle "plain_flops $plain"
dict for {pattern count} $kept {
  puts $handle "kept [list $pattern] $count"
}
close $handle

write_verilog $build/scan.v
save_design

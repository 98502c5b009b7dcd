source $::env(FLOW_LIB)/common.tcl

# the hold endpoints that the extracted routes leave within the eco's hold
# margin in one mode, at the slow and the fast corner, each with its setup
# slack at the slow corner, listed for the eco stage. the eco stage runs this
# session once for each mode, on the extraction of the paths session
# (ECO_HOLD_SPEF), with the mode's constraints as the sign-off reads them
load_corners
read_spef -corner slow $::env(ECO_HOLD_SPEF)
read_spef -corner fast $::env(ECO_HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_corners "eco hold, $::env(FLOW_MODE)"

set ends [find_timing_paths -path_delay min -slack_max $eco_hold_margin \
  -group_path_count 100000 -endpoint_path_count 1]
set handle [open $::env(ECO_HOLD_OUT) w]
set listed 0
foreach end $ends {
  set pin [get_full_name [$end pin]]
  set slack [sta::time_sta_ui [$end slack]]
  puts $handle [list $pin $slack]
  incr listed
}
close $handle
# the setup slack of each listed endpoint, once the path ends are done with
set handle [open $::env(ECO_HOLD_OUT)]
set lines [split [string trim [read $handle]] \n]
close $handle
set handle [open $::env(ECO_HOLD_OUT) w]
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  lassign $line pin slack
  set setup [get_property [get_pins $pin] slack_max]
  puts $handle [list $pin $slack $setup]
}
close $handle
puts "eco hold, $::env(FLOW_MODE): $listed endpoints within $eco_hold_margin ps of a hold miss"

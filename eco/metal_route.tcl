source $::env(FLOW_LIB)/common.tcl
source $::env(ECO_DIR)/setup.tcl

# the changed nets are routed in the edited database, among the other nets
# as they stand. the router routes only nets without wires in its first
# passes, so it stops after those, and only the changed nets' wiring is
# taken from this session
read_db $::env(FLOW_BUILD)/eco_patch.odb
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}

# spots where an earlier round broke a rule, closed to the new wiring
set blocks $::env(FLOW_BUILD)/eco_blocks.txt
if {[file exists $blocks]} {
  set handle [open $blocks]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line ne ""} {
      lassign $line layer x0 y0 x1 y1
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    }
  }
  close $handle
}

# the changed nets stay below M6, so that the masks from M6 up are kept
set_routing_layers -signal $eco_metal_layers -clock $eco_metal_layers
global_route -verbose
detailed_route -output_drc $::env(FLOW_BUILD)/eco_route_drc.rpt -or_seed $::env(ECO_SEED) -verbose 1 \
  -droute_end_iter $eco_route_passes
puts "detailed route violations, the base's among them: [detailed_route_num_drvs]"
write_def $::env(FLOW_BUILD)/eco_route.def

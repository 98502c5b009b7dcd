# the changed top, with the nets that the change routed and the spare cells
# that it used highlighted, whole and around the change. run with openroad
# from the copy's root, with PICTURE_OUT the prefix of the pictures and
# PICTURE_AREA the region in um, "x0 y0 x1 y1". select needs the GUI, so
# this runs with openroad -gui and ends with exit
read_db build/manama_eq/final.odb
set handle [open build/manama_eq/eco_nets.txt]
set nets [split [string trim [read $handle]] "\n"]
close $handle
foreach name $nets {
  select -type Net -name $name -highlight 0
}
set spares {}
set handle [open $::env(ECO_MAPPING)]
foreach line [split [read $handle] "\n"] {
  lassign [split $line "\t"] kind name
  if {$kind eq "spare"} {
    select -type Inst -name $name -highlight 1
  } elseif {$kind eq "move"} {
    select -type Inst -name $name -highlight 2
  }
}
close $handle
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
set die [[ord::get_db_block] getDieArea]
save_image -width 1200 -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  {*}$options $::env(PICTURE_OUT).png
save_image -width 1200 -area $::env(PICTURE_AREA) {*}$options $::env(PICTURE_OUT)_region.png
exit

source $::env(FLOW_LIB)/common.tcl

load_design

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6 where the top has cells, then M7
# across the slices and M8 and M9 for power alone. the top's supply pins
# are its M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch $upper_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch $power_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch $power_strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing rules, so their cuts are spread
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: the core's M7 straps land on their M6 supply pins
define_pdn_grid -name slices -macro -cells eq_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: the core's M5 straps land on their M4 supply pins
define_pdn_grid -name srams -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid srams -layers {M4 M5}
pdngen

check_supplies
save_design

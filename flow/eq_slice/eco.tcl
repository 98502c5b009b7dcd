# eq_slice: the settings of the engineering change on the routed database,
# read by the flow's stages after setup.tcl

# the reset synchronizer stands at the west edge by its reset pin, at the
# far end of a leaf whose other registers stand 150 um east, which leaves
# its clock pins 126 ps of slew at TT on the routed tree. the eco stage gives
# the two a leaf buffer of their own
set eco_clock_buffer_cell BUFx12f_ASAP7_75t_SL
set eco_clock_groups {
  {u_reset_sync/u_sync/stage_reg[0]/CLK u_reset_sync/u_sync/stage_reg[1]/CLK}
}
# signal pins within 10% of the libraries' 320 ps slew limit at SS on the
# extracted routes get a repeater halfway from their driver in the eco stage
set eco_slew_limit 320.0
set eco_slew_fraction 0.9
set eco_slew_buffer_cell BUFx4_ASAP7_75t_R

# threads of the stage
set eco_threads 10

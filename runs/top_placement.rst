Top placement
=============

The top was placed with the slice's abstract (its LEF from the placed slice
and a Liberty view written at SS from the same database), timed at SS in
``func_25g`` with ideal clocks. This run fixed the top's floorplan figures
that the slice outline is derived from.

The flow counts the nets that join the west column (window, clock mux, reset
synchronizer and the unnamed cells fed only by them or by the west pins) to
the rest of the top. These must cross the channels between the slices,
because the slices are closed to the top below M7. There were 45 at
``LINEAR_TAPS`` = 5 and 43 at L = 3, so the channel needs 2.7 um, against the
plan's 10 um. The window's cells take 219 um2, which at 30% over the stack
would need a column of 3.8 um, so the west column is held at its minimum of
5 um rather than the plan's 10 um. The east column stays at the plan's
55.4 um, because the SRAM pair, its gap and halo and the 12 um strip set it.

.. code-block:: text

   43 nets cross the channels, channel 2.70 um
   west column 5.022 um for 219.1 um2, east column 55.440 um
   core 287.172 x 192.780 um, die 289.332 x 194.940 um, slice 226.692 x 45.630 um
   top cells 1988.6 um2 on 8143.9 um2 free, 24.4%

======================  =================  =================
figure                  L = 5              L = 3
======================  =================  =================
die (um)                308.0 x 206.8      289.3 x 194.9
outline                 1.49 to 1          1.48 to 1
worst setup slack (ps)  +181.8             +163.4
TNS (ps)                0                  0
own cells placed        14,894             13,545
own cell area (um2)     2,412              2,194
global route overflow   0                  0
======================  =================  =================

The worst path at L = 3 runs inside the sequencer, from
``pending_length_reg[0]`` to ``remaining_reg[9]`` through 16 levels, with
163 ps to spare. The L = 3 column is the run with the RTL that loads E2 on
the slices' ``grad_valid``, and the run before that change gave +147.1 ps. The floorplan
check passes on both runs (outline, channels, orientation, halos, pin edges
and order, layers, taps and scan chain count). The sign-off tool's early run
on the L = 3 database, with the slice's views at SS, TT and FF, passes its
constraint, exception and tap checks.

.. image:: top_placement.png

The picture shows the slices, the SRAMs in the north-east corner and the
placement density of the top's own cells. The slice's view has ideal clocks,
so the paths across the slice ports are not yet timed with the trees'
latency, and hold was not judged.

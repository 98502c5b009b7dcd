Slice closure pass
==================

This pass rebuilt ``eq_slice`` from its ``resize`` stage with the flow of
commit c8b9688 (and the abstract and final stages of commit bdaf21a), on the
RTL of the freeze (bcaff6c). It changed how the flow treats ports, test
pins, hold and the clock mux, and it adds spare cells. The layout picture is
``slice_closure.png``.

What changed
------------

- ``resize`` puts a BUFx2 at every port (164 inputs and 128 outputs) ahead
  of any repair, with the case analysis on ``test_mode``, ``scan_en`` and
  ``scan_in`` lifted for that step, so that the test pins get buffer trees.
  The hold buffers that later stages insert therefore stand behind the port
  buffers. The ECO no longer adds port buffers or the two delay cells
  behind ``scan_in``. The unused scan ports get their buffer in
  ``scan_chains`` (4 cells).
- 480 spare cells in 48 groups on a 16 by 3 grid, placed after global
  placement and marked do-not-touch but for the flop.
- Hold is repaired in ``shift``, ``func_12g5`` and ``func_25g``, one session
  a mode, after the tree (``clock_hold``) and after the global route
  (``groute_hold``). Shift needed 58 hold buffers after the tree and 114
  after the global route; the functional modes needed none beyond those of
  ``clock`` (890) and ``groute`` (37). The routed slice holds 1,099 hold
  buffers (1,111 in run ``slice_eco``).
- The clock mux's gates and enable flops stand together beside the clock
  pins, fixed before the tree. Placed by its loads, ``u_test_mux`` had stood
  at x = 127.5 um, 127 um east of ``u_rate_or``. A first tree with the mux
  at the pins but without a driver after it was worse (mean 366.9 ps at the
  clock stage against 341.9 ps before), since the tree builder's root
  buffer stood at the centre of the sinks and the AO22 drove 28 fF to it
  with 159 ps of slew. A BUFx12f beside the mux now takes that wire.
- Each chain starts at the end nearer its ``scan_in`` pin.

Clock tree
----------

Insertion delay and skew, ``scripts/clock_tree.py`` at SS in ``func_25g``.
The clock stage rows use the flow's placement estimate, the routed rows
the extracted SPEF.

=======================================  ========  ========  ========  ========
build                                    min (ps)  max (ps)  mean      skew
=======================================  ========  ========  ========  ========
``slice_eco``, clock stage               330.4     384.5     341.9     54.1
this pass, mux at the pins, no driver    340.9     391.0     366.9     50.1
this pass, clock stage                   308.0     358.1     334.5     50.1
``slice_eco``, routed, after its ECO     316.6     390.7     328.2     74.2
this pass, routed                        300.4     363.9     331.1     63.6
=======================================  ========  ========  ========  ========

The latest register is now ``u_gradient/sample_s5_reg[45]`` (363.9 ps),
at the end of a leaf of the gradient gate's tree whose buffer drives five
registers 30 um apart (49 ps in the leaf). The budget is 350 ps, so the
slice's insertion delay stays open (``slice_insertion_delay``). The reset
synchronizer's two flops, which the ECO of ``slice_eco`` had put on a leaf
buffer of their own, are again at the end of a long leaf of the ungated
branch, with 126 ps of clock slew at TT.

Timing through the stages
-------------------------

At SS in ``func_25g`` (hold at FF where the session loads both corners):

==============================  =========  =========  ========
stage                           setup      hold       overflow
==============================  =========  =========  ========
resize (ideal clocks)           +6.3 ps    -          -
clock, after repair             +5.2 ps    +8.2 ps    -
clock_hold, shift               +71.3 ps   +8.1 ps    -
groute, before repair           -35.0 ps   -19.9 ps   0
groute, after repair            +0.1 ps    +10.0 ps   0
groute_hold, shift              +67.6 ps   +9.3 ps    0
final (report stage, SPEF)      +3.5 ps    +29.8 ps   -
==============================  =========  =========  ========

Detailed routing ended with no violation after 49 minutes on 10 threads.
The ECO stage had nothing to do. The cell count is 53,686, the
utilization 67.2% and the SLVT share 22.8%.

Sign-off
--------

The whole run (``signoff run signoff/eq_slice.toml -j 6 --record``, 70
minutes) ended:

.. code-block:: text

   PASS  slack        51 of 51 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  electrical   13 of 19 items passed
         fail slew/func_25g/SS: 3 pins over; worst coef_e6_reg[11]/D 0.3952 ns (at most 0.32)
   OPEN  clocks       12 of 15 items passed
         fail slew/func_25g/TT: 126.43 ps (at most 60), u_reset_sync/u_sync/stage_reg[0]/CLK; 2 of 3305 pins over
   SIGNOFF OPEN eq_slice (not signed off): 25 passed; open: clocks, electrical

The worst path of each mode, from the slack check:

==============  ======  =========  ================================================================
check           corner  slack      path
==============  ======  =========  ================================================================
setup func_25g  SS      +3.5 ps    u_terms/group_term_reg[79]/QN to g_lane[4].u_lane/group_s4_reg[24]/D
setup func_12g5 SS      +81.3 ps   rate_sel to u_clock_mux/u_slow_select_sync/stage_reg[0]/D
setup shift     SS      +68.5 ps   u_clock_mux/en_fast_reg/QN to u_clock_mux/u_slow_other_sync/stage_reg[0]/D
hold, all modes FF      +1.1 ps    u_gradient/sample_s4_reg[24]/QN to u_gradient/sample_s5_reg[24]/D
hold, all modes SS      +29.8 ps   g_lane[5].lane_nonlinear_coef_reg[15]/QN to g_lane[4].u_lane/group_s4_reg[53]/SI
==============  ======  =========  ================================================================

Port registers stand within 30.3 ps of their mean at SS (limit 48.2 ps),
the static drop is 0.28% (limit 0.5%) and power 10.87 mW at TT, 2.32 mW of
it in the clock tree. Mutants: 28 of 30 and 18 of 20; coverage 100% of
lines and branches.

Misses and their causes
-----------------------

- Electrical: the port buffers ``input9214`` and ``input9218`` at the east
  edge (x = 227 um) drive ``coef_e6_reg[11]`` and ``coef_e6_reg[18]`` at
  x = 85 um. The routed wire carries 30.7 fF, so the BUFx2 gives 395 ps of
  slew at SS. The flow repairs slew on the placement and global-route
  estimates, which saw the nets within the limit. The next pass should
  size port buffers for the routed length, or repair slew in the ECO stage
  on an extraction.
- Clocks: the reset synchronizer's clock-pin slew. The ECO stage's leaf
  buffer for these two flops (``eco_clock_groups`` of run ``slice_eco``)
  was dropped in the expectation that the mux placement would shorten their
  leaf. It did not. Restoring that group is the next step.
- Insertion delay: 363.9 ps against 350 ps, as above.

Neither fix was run in this pass, because either one changes the slice's
timing views and so restarts the top from its clock tree.

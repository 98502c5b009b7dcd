Top closure pass
================

This pass rebuilt ``manama_eq`` from its floorplan on the slice of run
``slice_closure``, with the flow of commit bdaf21a and the ECO stage of the
commit that lands this record. The layout picture is ``top_closure.png``.

What changed
------------

- Ports, spares and hold as in the slice: a BUFx2 at every port (188 inputs
  and 164 outputs) with buffer trees on ``test_mode`` and ``scan_en``, 210
  spare cells in 21 groups (the grid points over the slices and SRAMs
  carry none), and hold repair in ``shift``, ``func_12g5`` and ``func_25g``
  after the tree and after the global route.
- Each ``scan_out`` pin is driven through an AND gate on ``scan_en`` beside
  its port buffer, so that case analysis makes it a constant outside shift.
  The flow's ``check`` stage, which stopped on those pins in run
  ``top_route``, now passes.
- The clock mux's gates stand beside the clock pins with a BUFx12f after
  them. In run ``top_route`` the test mux stood 205 um east of the OR gate
  and the tree builder's wire repair put ``wire2075`` between them.
- Registers on port paths clocked more than 40 ps after their clock's mean
  move to a leaf net within 40 um (15 registers).
- The MAC pins stand at the east end of the north edge. A trial clock stage
  on the earlier slice views, with the pins spread along the edge, clocked
  the MAC registers up to 100 ps after the port registers' mean; at its
  global route their inputs carried up to 20 hold buffers and missed setup
  by 38 ps.
- The ECO stage moves the cells of paths within 15 ps of a setup miss on
  the extracted routes to their SLVT twins, which keep footprint and pins:
  42 cells on 4 paths to ``ahb_hrdata``, no wire changed.

Clock tree
----------

Latency of the top's own rx registers at the clock stage (placement
estimate, SS, ``func_25g``), from the clock pin:

================================================  ========  ========  ========
build                                             min (ps)  max (ps)  mean
================================================  ========  ========  ========
``top_route`` (final, extracted)                  404.3     618.9     448.8
trial on the ``top_route`` floorplan, mux moved   341.9     440.0     383.8
this pass, clock stage                            see the own measurements below
================================================  ========  ========  ========

The tree stage inserted 1,983 hold buffers (1,971 in ``top_route``), the
hold stages 311 more, and the routed top holds 2,392.

Timing through the stages
-------------------------

At SS in ``func_25g`` (hold at FF where the session loads both corners):

==============================  =========  =========  ========
stage                           setup      hold       overflow
==============================  =========  =========  ========
clock, after repair             +90.8 ps   +8.8 ps    -
clock_hold, shift               +17.1 ps   +6.1 ps    -
groute, before repair           -881.0 ps  -7.7 ps    0
groute, after repair            -48.6 ps   +9.5 ps    0
groute_hold, func_12g5          +3.3 ps    +10.1 ps   0
groute_hold, func_25g           +33.3 ps   +10.1 ps   0
final, before the ECO (SPEF)    -48.4 ps   +26.9 ps   -
final, after the ECO (SPEF)     +64.3 ps   +26.9 ps   -
==============================  =========  =========  ========

The global route's large miss before repair was on the AHB outputs. The
AHB pins, now west of the MAC pins, stand about 100 um from the AHB logic
in the east column, and repair put a chain of ten wire buffers on each
such output. ``ahb_hrdata[29]`` kept a miss of 48.4 ps after routing, which
the ECO's threshold swap closed. Detailed routing ended with no violation
after 32 minutes on 10 threads.

A single-corner session at FF on the routed top (SPEF read before the
constraints, as the sign-off reads them) found hold short by up to 13.0 ps
on paths into ``u_lms/coef_value_reg`` (D and SI), which the global route's
estimate had left with 10 ps to spare. A hold repair in the ECO stage on
the extracted routes was tried: ``repair_timing -hold`` found 112
endpoints, inserted 3 buffers, and the incremental global route then
stopped with GRT-0116 (congestion). That repair was taken out of the ECO
stage again and stays open.

Sign-off
--------

See the section below, added with the whole run.

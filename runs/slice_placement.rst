Slice placement
===============

The slice was placed four times, timed at SS in ``func_25g`` with scan flops,
clock gates, 5% derates and 30 ps of setup uncertainty, with ideal clocks.
The target is a placed WNS no worse than -48 ps.

The first run sized the outline from the plan's figures for the top (65 um of
columns and 30 um of channels). The top's floorplan then measured 63.7 um and
16.6 um, because its channels need 2.7 um for the 45 nets that cross them and
its west column needs 5 um. The slice outline was derived again from those
figures, which made it 9 um narrower and 1.6 um taller, so that the top stays
at 3:2. The third run only changed the register names, and the fourth is the
synthesis at ``LINEAR_TAPS`` = 3, which is now the package's value.

=========================  =============  =============  =============  =============
figure                     plan columns   measured       names          L = 3
=========================  =============  =============  =============  =============
die (um)                   254.0 x 47.0   245.4 x 48.6   245.4 x 48.6   226.7 x 45.6
WNS (ps)                   -38.8          -12.6          -14.9          -16.1
TNS (ps)                   -231.9         -145.3         -178.8         -183.0
cells placed               67,305         65,247         65,142         58,682
of which buffers           12,823         10,765         10,660         11,334
cell area (um2)            8,302          8,134          8,127          7,204
utilization                71.5%          70.1%          70.0%          71.7%
SLVT share                 16.3%          16.2%          16.2%          17.2%
global route overflow      0              0              0              0
=========================  =============  =============  =============  =============

Every run meets the target, and the sign-off tool's early run on the L = 3
database passes its constraint, exception and tap checks. The second and
third runs share the netlist's logic, and their difference shows a spread of
a few picoseconds between placements, so the better slack of the measured
outline is not credited to it. Timing-driven global placement adds most of
the buffers (its own repair of the design grew the area by 19% at L = 3),
and setup repair before legalization takes the WNS at L = 3 from -150.9 ps
to -14.4 ps.

.. code-block:: text

   Startpoint: nonlinear_coef_reg[6]
               (rising edge-triggered flip-flop clocked by rx_fast)
   Endpoint: g_lane[0].u_lane/group_s4_reg[24]
             (rising edge-triggered flip-flop clocked by rx_fast)
     57.8   57.8 v nonlinear_coef_reg[6]/QN (SDFHx1_ASAP7_75t_L)
     29.9   87.7   rebuffer22239/Y (BUFx10_ASAP7_75t_SL)
     18.4  177.8   place20986/Y (BUFx6f_ASAP7_75t_SL)
     31.3  232.6   _73506_/Y (XNOR2x2_ASAP7_75t_SL)
     27.7  512.2   _73619_/Y (MAJx2_ASAP7_75t_SL)
     19.3  926.4   _74281_/Y (XNOR2x1_ASAP7_75t_SL)
                  926.4   data arrival time
           -30.0  934.5   clock uncertainty
           -24.1  910.4   library setup time
                  -16.1   slack (VIOLATED)

The worst paths at L = 3 start at the delayed coefficient copy
``nonlinear_coef`` or the coefficient input register ``coef_e6`` in the
slice's own scope, and end at the grouped, absolute-value or linear product
registers of the lanes (S3 and S4). One register bit feeds the products of
all six lanes, so four buffers take 120 ps before the multiplier's 33 levels
begin. A copy of the coefficient registers for each lane, or for each pair of
lanes, would remove most of that tree.

.. image:: slice_placement.png

The picture shows the placement density of the L = 3 run. Hold slack (-7.5 ps
with ideal clocks and 8 ps of hold uncertainty) was not judged before the
clock tree, and the global route was an estimate that was not kept.

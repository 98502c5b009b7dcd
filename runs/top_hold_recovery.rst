Top, hold buffers recovered at their causes
===========================================

Three builds of the top, each in a build folder of its own with settings
of its own, on the slice of run ``top_hold_sources`` and from that run's
placement, were judged at the tree and at the global route against
release 1.0's build (run ``top_hold_sources``); the third was routed, put
through the ECO and signed off in part, and a fourth tried a wider hold
margin in the ECO. The third's settings are those of commit 9bcf6e2. Each
build kept the thread counts of the flow's settings.

The builds
----------

- A: the scan chains ordered by clock gate within each segment's tree
  (``scan_order_by_gate``), the repairs after the global route with a hold
  margin of 10 ps instead of 25 ps, 25% of each layer kept back in the
  global route instead of 15%, and a hold repair on the extracted routes
  in the ECO stage (``eco_hold_margin`` 5 ps, in every mode).
- B: A, and each run of a chain (the flops between two lockup latches)
  stitched again after the tree in the order of the clock paths from the
  root to each flop's leaf (``clock_scan_reorder``,
  ``flow/lib/scan_reorder.tcl``): 13 runs of 2,885 flops.
- C: B, and the SRAMs' clock taken four levels above the nearest
  register's leaf instead of two, through a BUFx12f instead of a BUFx4
  (``clock_macro_levels``, ``clock_macro_buffer``).

The margin of 10 ps after the global route is the estimate's bias and
about two deviations of its spread against the extraction (mean +1.3 ps,
deviation 4.6 ps, 99% of the endpoints at most 13.6 ps; run
``top_hold_sources``); the ECO takes the tail on the extracted routes.

Hold buffers by stage
---------------------

From the stages' logs (``RSZ-0032``, and the ECO's own count):

==================  ===========  ======  ======  ======
stage               release 1.0  A       B       C
==================  ===========  ======  ======  ======
tree                1,766        1,458   1,236   798
clock_hold, shift   495          261     244     270
clock_hold, 12g5    2            158     156     4
clock_hold, 25g     0            0       0       0
groute              2,966        67      46      35
groute_hold, shift  366          115     92      164
groute_hold, 12g5   0            1       2       0
groute_hold, 25g    0            0       0       0
eco                 -            -       -       129
all                 5,595        2,060   1,774   1,400
==================  ===========  ======  ======  ======

A and B were not routed; their counts stop at ``groute_hold``. Classified
by ``scripts/hold_buffers.tcl`` on the tree stage's database alone
(``func_25g``, the placement estimate), release 1.0's tree put 595 buffers
on scan paths and B's 40, and 305 on the SRAM inputs against B's 296; C's
tree put 2 there (its final database, below).

Timing through the stages
-------------------------

At SS (setup) and FF (hold) in ``func_25g``, from the flow's reports:

==========================  ===================  ===================  ===================  ===================
stage                       release 1.0          A                    B                    C
==========================  ===================  ===================  ===================  ===================
tree, after repair          +32.2 / +8.9 ps      +32.6 / +8.7 ps      +62.0 / +8.9 ps      +13.8 / +9.8 ps
groute, after repair        +27.9 / +24.1 ps     +3.9 / +10.0 ps      +29.8 / +10.0 ps     +3.1 / +10.1 ps
groute_hold, func_25g       +4.6 / +25.0 ps      +3.9 / +10.0 ps      +29.8 / +10.0 ps     +2.8 / +10.1 ps
after the ECO (SPEF)        +93.7 / +9.7 ps      -                    -                    +22.0 / +3.4 ps
==========================  ===================  ===================  ===================  ===================

In ``shift`` at ``groute_hold``, C held +19.4 ps of setup and +10.0 ps of
hold, and in ``func_12g5`` +193.5 ps and +10.1 ps.

The global route and its congestion
-----------------------------------

All three kept 25% of each layer back, and no stage log of theirs has an
overflow message (``GRT-0232``) after any repair. To compare the netlists,
``scripts/groute_map.tcl`` routed the database after ``groute_hold`` of
release 1.0 and of C again globally with 25% kept back:

.. code-block:: text

   release 1.0's netlist (5,595 hold buffers), 25% kept back
   Total          1915352        309712           16.17%             5 /  3 / 63
   (M2 19, M3 5, M4 33, M5 1, M6 5)
   C's netlist (1,271 hold buffers up to groute_hold), 25% kept back
   Total          1915349        292595           15.28%             0 /  0 /  0

``top_hold_congestion_before.png`` and ``top_hold_congestion_after.png``
show the congestion map around slice 0's north-east corner (x 180 to
293.6 um, y 150 to 197.1 um), release 1.0's netlist first;
``top_hold_congestion_before_whole.png`` and
``top_hold_congestion_after_whole.png`` the whole top (the script's
pictures, scaled to 800 and 700 pixels wide by ImageMagick's ``convert``).
The spot where the
north-edge AHB nets turn into the column cleared with the buffers that had
crowded it, so the floorplan there was left as it is.

C after the ECO
---------------

The first ECO of C listed 124 endpoints within 5 ps of a hold miss (shift
124, ``func_12g5`` 40, ``func_25g`` 37, counted by mode) and left 12 of them
short, since it looked for a place off the macros with 3 um of clearance,
which the 6 um west column never gives. The hold buffers now stand at the
endpoint's own cell for the legalizer to set beside it (commit 9bcf6e2),
and the second ECO put 129 buffers at the 124 endpoints with none short:

.. code-block:: text

   eco: 129 hold buffers at 124 endpoints within 5.0 ps of a hold miss in shift, func_12g5, func_25g
   eco: 138 new cells, 282 nets routed again
   routing violations after the eco: 0
   after the eco slow: setup 22.0 ps, hold 32.7 ps, tns 0.0 ps
   after the eco fast: setup 314.8 ps, hold 3.4 ps, tns 0.0 ps

The flow's report on C's extracted routes: 16,078 cells (3,111 buffers,
2,929 flops), 2,467.9 um2 of standard cells, 84.4% utilization, 10.8% SLVT,
setup +22.0 ps and hold +32.7 ps at SS; release 1.0's: 20,239 cells (7,272
buffers), 2,768 um2, 84.9%, 8.7%. The layout picture is
``top_hold_recovery.png``.

``signoff run signoff/manama_eq.toml --only slack,clocks,electrical -j 4``
on C with the slice of this build (``SIGNOFF PARTIAL``, since the other
groups were not run):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        60 of 60 items passed
   PASS  clocks       21 of 21 items passed
   figures: period_ns=0.9645 setup_slack_ns=0.021993 hold_slack_ns=0.002227

   setup/func_25g/SS   +22.0 ps  u_reset_sync/u_sync/stage_reg[1]/QN to u_lms/active_set_reg[5]/D
   hold/func_25g/FF    +4.2 ps   u_store/access_data_reg[44]/QN to u_store/command_data_reg[44]/D
   hold/shift/FF       +2.2 ps   adc_sample[32] to u_window/word_t1_reg[32]/D
   gating_setup/shift/SS  +28.6 ps  u_clock_mux/en_fast_reg/QN to u_clock_mux/u_fast_and/B
   port_skew/func_25g/SS/rx_fast  21.95 ps (at most 48.2), u_output/ldpc_soft_reg[31]/CLK
   slew/func_25g/TT    26.8 ps (at most 60) at a clock pin
   slew/func_25g/SS    0 pins over; worst _12809_/Y 308.1 ps (at most 320)

Against release 1.0 (run ``top_release``): the port skew on ``rx_fast``
fell from 39.5 to 22.0 ps, the clock-pin slew at TT from 40.8 to 26.8 ps
and the shift mux's clock-gating setup rose from +20.7 to +28.6 ps; the
worst hold at FF fell from +9.5 to +2.2 ps and the worst setup at SS from
+93.7 to +22.0 ps. The worst slew at SS stays at 308.1 ps (307.8 ps).

Where C's 1,400 hold buffers sit
--------------------------------

``make hold-buffers`` on C (columns as in run ``top_hold_sources``):

.. code-block:: text

   class                                    buffers  by stage         by mode   skew                  slack              slack without            estimate less extracted
   scan shift, one clock gate               50       40/0/7/0/3       48/2/0    9.4 (-1.3..36.9)      21.5 (10.6..30.7)  3.3 (-37.5..10.5)        -0.4 (-14.9..9.7)
   scan shift, two clock gates of one tree  1        1/0/0/0/0        1/0/0     9.2 (9.2..9.2)        12.8 (12.8..12.8)  -7.1 (-7.1..-7.1)        8.4 (8.4..8.4)
   scan shift, across clock trees           3        0/2/0/1/0        0/0/3     -                     37.9 (37.9..37.9)  -3.3 (-3.3..-3.3)        -
   scan lockup latches                      1        0/0/0/0/1        1/0/0     27.9 (27.9..27.9)     21.1 (21.1..21.1)  -2.8 (-2.8..-2.8)        -
   synchronizer inputs                      10       0/7/0/2/1        0/0/10    111.4 (111.4..111.4)  11.1 (11.1..11.1)  -114.7 (-114.7..-114.7)  -
   SRAM inputs                              7        2/0/5/0/0        7/0/0     -6.8 (-11.7..-6.6)    28.2 (21.7..30.0)  4.5 (2.2..14.0)          -10.4 (-11.4..-7.1)
   input ports                              658      603/8/0/2/45     4/654/0   -                     26.5 (18.1..34.0)  -24.4 (-38.8..11.9)      -2.4 (-16.2..8.3)
   other, into u_ahb                        519      50/255/1/159/54  41/0/478  90.4 (37.7..112.8)    13.3 (4.3..54.0)   -52.9 (-110.4..8.9)      1.1 (-19.6..12.5)
   other, into u_lms                        38       11/0/11/0/16     38/0/0    49.9 (43.5..55.5)     15.1 (5.0..37.8)   -14.9 (-37.7..4.5)       5.2 (-8.8..9.5)
   other, into u_store                      28       21/0/3/0/4       28/0/0    93.8 (37.4..94.4)     10.8 (4.2..29.3)   -63.0 (-73.1..1.0)       1.9 (-10.7..12.6)
   other, into u_window                     85       70/2/8/0/5       85/0/0    21.7 (7.2..32.3)      19.7 (4.7..27.4)   -5.1 (-18.6..13.5)       -1.1 (-11.5..11.0)

A fourth build, D, took C's routed database through the ECO with a hold
margin of 10 ps instead of 5 ps. It listed 232 endpoints (shift 232,
``func_12g5`` 133, ``func_25g`` 132) and put in 257 buffers, 1,528 in all,
with no routing violation. The same partial sign-off gave +6.8 ps of hold at
FF in every mode (``u_lms/active_set_reg[65]`` to ``active_set_reg[67]/D``)
against C's +2.2 ps, and +5.2 ps of setup at SS in ``func_25g`` against
C's +22.0 ps: the ECO routes every net again, which moves the wires of
paths that it did not list, and its chains cost the setup of the paths
that they lengthen. The settings stay at 5 ps.

What is left
------------

- 658 buffers on the ADC and MAC inputs, about four to a bit: the west
  column's capture registers are clocked late against the input delay's
  reference register, behind level-5 branch buffers in the channels
  between the slices (run ``top_hold_sources``). A tree of its own for the
  column, balanced to the mean, is the fix at the cause; it was not tried.
- 519 buffers into ``u_ahb``, 478 of them needed in ``shift`` alone, where
  the AHB tree is clocked about 90 ps after the rx tree from the same
  ``scan_clk``: balancing the two trees in shift would remove them; it was
  not tried.
- The hold margin at FF is +2.2 ps in ``shift`` (an ADC input) and +4.2 ps
  in the functional modes, against the ECO's 5 ps on the flow's own
  extraction; release 1.0's was +9.5 ps.
- The layers' resistance and capacitance of the estimate were measured
  against the extraction but not scaled (run ``top_hold_sources``).

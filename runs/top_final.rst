Top, final build
================

This run built ``manama_eq`` from an empty build folder, with the flow of
commit bb71fc8, on the slice of run ``slice_final``. Its stages up to
detailed placement ran first on the slice's placed views (``make
manama_eq-early``, 6.5 minutes), and again from scan insertion once the
routed slice's abstract had come (its LEF differs from the placed one);
the rest ran with ``make manama_eq``. The layout picture is
``top_final.png``.

What changed
------------

The clock stage's port-register move. In run ``top_repair`` the sign-off
found 16 of the top's 288 own port registers on ``rx_fast`` more than
48.2 ps after their mean (49.0 ps at ``u_window/word_t1_reg[27]``, 428.4
against 379.4 ps). The stage had held every port register, the 1,057 that
face the slices among them, within 40 ps of the mean of all on the
placement estimate, and the routed tree brought the mean down further than
the late registers. The stage now keeps two means: the top's own port
registers are held within 30 ps of their own (397.8 ps in this build's
clock stage), and those facing the slices within 40 ps of the mean of all
(400.5 ps).

A first clock stage with that rule alone moved 38 registers, but seven
``u_window/word_t1_reg`` bits went to a leaf of the same late branch and
stayed at 431 ps against a mean of 391.2 ps (placement estimate). That
branch is a group of leaves in the north-west corner behind a 110 um wire
of the tree (a ``wire`` buffer of the tree builder's net repair), and each
leaf within 40 um of them was as late. The move now takes only a leaf whose
registers are clocked within 15 ps of the mean, the nearest within 60 um,
eight moved registers to a leaf at most. With a cap of six, two bits found
no leaf; with eight, every late register moved.

=======================================  =======  ========  ========  ========
clock stage, own rx_fast port registers  moved    earliest  latest    mean
=======================================  =======  ========  ========  ========
one mean for all port registers (trial)  55       364.9     411.7     382.5
two means, nearest-error leaf            38       374.7     432.6     391.2
two means, leaf near the mean, cap 6     36       374.7     431.0     390.3
two means, leaf near the mean, cap 8     38       374.7     417.6     390.3
=======================================  =======  ========  ========  ========

The trial row is a clock stage on the slice's placed views in a folder of
its own; the others are this build's clock stage on the routed slice's
views. Each figure is the latency at SS on the placement estimate after the
stage's repair, counted as the sign-off counts it (midway between the early
and the late arrival).

Timing through the stages
-------------------------

At SS in ``func_25g`` (hold at FF where the session loads both corners):

==============================  =========  =========  ========
stage                           setup      hold, FF   overflow
==============================  =========  =========  ========
clock, after repair             +18.0 ps   +9.0 ps    -
clock_hold, shift               +16.9 ps   +9.6 ps    -
groute, before repair           -0.3 ps    +25.0 ps   0
groute, after repair            +21.5 ps   +22.3 ps   0
groute_hold, shift              +18.6 ps   +24.9 ps   0
groute_hold, func_25g           +21.5 ps   +25.0 ps   0
final, after the ECO (SPEF)     +29.0 ps   -          -
==============================  =========  =========  ========

The global route used 15.22% of the routing resources with no overflow.
The tree stage inserted 1,824 hold buffers and ``clock_hold`` 190 more
(189 in shift, 1 in ``func_12g5``); the global route's repair, with its
25 ps margin, inserted 2,927 and ``groute_hold`` 382 (shift): 5,323 in all,
against 5,187 in run ``top_repair``.

Detailed routing took 38 minutes on 10 threads and ended with no
violation.

ECO
---

The extraction session listed 69 pins within 10% of the slew limit at SS.
The stage put 12 BUFx4 repeaters in the column between the slices and the
SRAMs, on the seven scan handovers into the slices, two ``cfg_target``
nets and three buffered nets (net1835, net1846, net1857), and moved the drivers of
eight nets for which no place off the macros was found (six ``cfg_target``
inverters and two buffers) to their SLVT twins. Its whole detailed route
on the kept guides took 40 minutes on 10 threads and ended with no
violation. The flow's report on the extracted routes then found no slew,
capacitance or fanout violation, setup +29.0 ps at SS in ``func_25g`` and
hold +39.7 ps at SS.

The top holds 19,967 cells (7,000 buffers, 2,929 flops) at 84.9% of its
standard-cell rows, with 8.7% SLVT.

Sign-off
--------

The whole run (``signoff run signoff/manama_eq.toml -j 8 --record``, 71
minutes beside the slice's release run and the own checks) on this build,
with the slice's ``SIGNOFF PASS`` of run ``slice_final`` in its report,
ended:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        60 of 60 items passed
   PASS  clocks       21 of 21 items passed
   PASS  constrained  26 of 26 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS manama_eq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup and hold path of each mode, from its report:

.. code-block:: text

   setup/func_25g/SS    +29.0 ps   u_reset_sync/u_sync/stage_reg[1]/QN to u_ahb/u_rx/result_reg[120]/D
   hold/func_25g/FF     +2.1 ps    u_lms/active_set_reg[32]/QN to u_lms/coef_value_reg[224]/D
   setup/func_12g5/SS   +161.9 ps  u_slice_0/soft_valid to u_output/ldpc_soft_reg[73]/D
   hold/func_12g5/FF    +2.1 ps    u_lms/active_set_reg[32]/QN to u_lms/coef_value_reg[224]/D
   setup/shift/SS       +27.8 ps   u_clock_mux/en_fast_reg/QN to u_clock_mux/u_slow_other_sync/stage_reg[0]/D
   hold/shift/FF        +2.1 ps    u_lms/active_set_reg[32]/QN to u_lms/coef_value_reg[224]/D

Port skew and slew:

.. code-block:: text

   port_skew/func_25g/SS/rx_fast  0.028964 ns (at most 0.048225), u_sequencer/burst_t1_reg/CLK at 0.4099, mean 0.3809; 0 of 288 port registers over
   port_skew/func_12g5/SS/rx_slow 0.02896 ns (at most 0.09645), u_sequencer/burst_t1_reg/CLK at 0.4089, mean 0.38; 0 of 288 port registers over
   slew/func_25g/TT               55.381 ps (at most 60), u_window/word_t1_reg[6]/CLK; 0 of 2921 pins over
   slew/func_25g/SS               0 pins over; worst _12812_/Y 0.2829 ns (at most 0.32)
   drop/VSS                       1.3844 % (at most 1.5), 9.69 mV at u_slice_0 (121.527, 169.533)

The port skew on ``rx_fast`` fell from 49.0 ps (run ``top_repair``) to
29.0 ps. The clock-pin slew at TT rose from 21.6 ps to 55.4 ps, at
``u_window/word_t1_reg[6]``, one of the registers that moved 57 um to a
leaf near the mean: the longer leaf wire costs slew, and 4.6 ps are left
to the 60 ps limit. The eight ``cfg_target`` and buffer drivers moved to
SLVT left the worst slew at 282.9 ps (379 ps in run ``top_repair``). Power
at TT is 64.03 mW with each slice at its own run's 10.87 mW.

Own measurements
----------------

``make own-checks`` on both routed levels: 7 passed, 1 missed.

==============================================  ==================  ===========
figure                                          measured            budget
==============================================  ==================  ===========
insertion delay, top pin to any flop, SS        447.8 ps            600 ps
port registers across the hierarchy, SS         83.9 ps (func_25g)  100 ps
flat setup, worst, ``func_25g`` SS              +3.5 ps             0
flat hold, functional modes, FF                 +1.1 ps             0
flat hold, ``shift``, SS / FF                   +36.0 / +2.1 ps     0
flat hold across the hierarchy, worst           +32.9 ps            0
rate switch, shortest phase, SS / FF            466 / 476 ps        450 ps
rate switch, longest switch                     4.0 rx_slow cycles  64
SLVT share, slice / top                         22.8% / 8.7%        32%
==============================================  ==================  ===========

The miss is the slice's insertion delay (363.9 ps against 350). The first
run of ``scripts/clock_tree.py`` also held the port-register spread of
``shift`` to the 100 ps budget and missed it there (110.7 ps at SS, 96.1 ps
at FF, at ``u_lms/coef_value_reg[235]``). The specification sets its skew
targets in both functional modes, so the script now measures and prints
the ``shift`` spread without holding it to that budget; the rerun missed
on the insertion delay alone. The scan shift passed through 8 chains of
2,007 or 2,008 flops with no wrong bit, the four-state reset simulation
found no unknown control output at either level, and the floorplan checks
of both levels passed. ``make handoff`` and ``make check-handoff`` built
the views of both levels and ended with 0 misses.

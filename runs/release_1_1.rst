Release 1.1 build
=================

Release 1.1 recovers the top's hold buffers at their causes (runs
``top_hold_sources`` and ``top_hold_recovery``) and moves each level's
clock-tree plan and ECO settings into ``flow/LEVEL/clock.tcl`` and
``flow/LEVEL/eco.tcl``. No RTL and no testbench changed; the testbench and
its vectors are locked as released in 1.0. The slice's flow and settings
evaluate as before, and its build came out as release 1.0's. This record
follows the release run: ``make signoff`` on a clean clone of commit
9bcf6e2 with an empty build folder.

The one-command run of commit 9bcf6e2
-------------------------------------

The clone lay in ``/var/cache``, with the lock folder beside it, and
``build`` was a new, empty folder inside it. ``make signoff`` ran under
``/usr/bin/time -v``, beside other runs of the machine (a partial and a
whole sign-off of build C of run ``top_hold_recovery`` and ``bash
.ci/run`` at a lower priority, in other folders):

.. code-block:: text

   git clone (commit 9bcf6e2), build empty, make signoff                 2026-12-22 23:45:32 UTC
   eq_slice, synthesis to hand-off views                                 23:45 to 00:37
     route 1,233 s, eco 746 s; every other stage under 200 s
   signoff run signoff/eq_slice.toml -j 8 --record                       beside the top's flow
     SIGNOFF PASS eq_slice: 27 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults, record
   manama_eq, synthesis to hand-off views on the slice's views           00:37 to 01:21
     groute 90 s with no overflow, route 932 s, eco 857 s
   signoff run signoff/manama_eq.toml -j 8 --record                      01:21 to 01:59
     SIGNOFF PASS manama_eq: 29 passed; not applicable: frozen, antenna,
     rebuilt, faults, record
   make own-checks (beside the top's sign-off)                           8 passed, 0 missed
   make handoff (beside the top's sign-off)                              28 files in build/handoff
   make signoff: signoff run eq_slice: exit status 0
                 signoff run manama_eq: exit status 0                    exit status 0 at 01:59:26
   /usr/bin/time: elapsed 2:13:54, maximum resident set 17.3 GB

The top's stages inserted the hold buffers of build C, to the buffer: 798
at the tree, 270 and 4 in ``clock_hold``, 35 after the global route, 164
in ``groute_hold`` and 129 in the ECO, 1,400 in all (5,595 in release 1.0),
and its sign-off figures equal those of C's whole sign-off run.

``runs/signoff.csv``, written again by both runs (``--record``): the
slice's rows came out unchanged to the last digit, so its build and views
equal release 1.0's; the top's rows changed in five figures:

.. code-block:: text

   figure            release 1.0   release 1.1
   cell_area_um2     2651.45       2351.58
   hold_slack_ns     0.00951       0.002227
   power_mw          64.0128       63.4972
   setup_slack_ns    0.020673      0.021993
   wire_length_um    173864        168806

(The top's ``setup_slack_ns`` is the least over every mode: +22.0 ps, both
in ``func_25g`` at SS and, in ``shift``, the clock-gating check at the
mux gate, +28.6 ps. ``hold_slack_ns`` is ``shift`` at FF, an ADC input;
+4.2 ps in the functional modes.)

The worst setup and hold path of each mode, from the top's report:

.. code-block:: text

   setup/func_25g/SS      +22.0 ps    u_reset_sync/u_sync/stage_reg[1]/QN to u_lms/active_set_reg[5]/D
   hold/func_25g/FF       +4.2 ps     u_store/access_data_reg[44]/QN to u_store/command_data_reg[44]/D
   setup/func_12g5/SS     +194.2 ps   u_slice_0/soft_valid to u_output/ldpc_soft_reg[9]/D
   hold/func_12g5/FF      +4.2 ps     u_store/access_data_reg[44]/QN to u_store/command_data_reg[44]/D
   gating_setup/shift/SS  +28.6 ps    u_clock_mux/en_fast_reg/QN to u_clock_mux/u_fast_and/B
   setup/shift/SS         +61.1 ps    u_clock_mux/en_fast_reg/QN to u_clock_mux/u_slow_other_sync/stage_reg[0]/D
   hold/shift/FF          +2.2 ps     adc_sample[32] to u_window/word_t1_reg[32]/D

The targets of the release
--------------------------

=========================================  ===================  ===================
figure                                     release 1.0          release 1.1
=========================================  ===================  ===================
hold buffers, top, all stages and the ECO  5,595                1,400 (target 2,800)
global route, share of each layer kept     15%                  25%, no overflow
top's standard-cell area, sign-off         2,651.4 um2          2,351.6 um2
top's standard-cell area, flow's report    2,768 um2            2,467.9 um2
power at TT, ``func_25g``, workload        64.01 mW             63.50 mW
setup, top, SS, ``func_25g``               +93.7 ps             +22.0 ps
hold, top, FF, every mode                  +9.5 ps              +2.2 ps
port skew, ``rx_fast``, SS                 39.5 ps              22.0 ps (48.2)
clock-pin slew, TT                         40.8 ps              26.8 ps (60)
worst slew, SS                             307.8 ps             308.1 ps (320)
gating setup, ``shift``, SS                +20.7 ps             +28.6 ps
static drop, top                           1.38%                1.38% (1.5%)
insertion delay, top pin to flop, SS       431.1 ps             439.7 ps (600)
port registers across the hierarchy, SS    75.7 ps              69.5 ps (100)
flat hold across the hierarchy             +34.3 ps             +22.4 ps
flat hold in ``shift``, SS / FF            +25.0 / +4.1 ps      +31.7 / +1.3 ps
rate switch, shortest phase, SS / FF       467 / 477 ps         467 / 477 ps (450)
SLVT share, top                            8.7%                 10.8% (32%)
=========================================  ===================  ===================

The congestion maps of the global route before and after stand in run
``top_hold_recovery`` (``top_hold_congestion_before.png`` and
``top_hold_congestion_after.png``); the layout picture of the top is
``top_hold_recovery.png``, of build C; the release build's own picture
(``reports/final_SS.png``) is the same file, byte for byte.

The own checks
--------------

``make own-checks`` within the run: the floorplan checks of both levels,
the SLVT share (slice 22.9%, top 10.8%), the clock tree (the slice's
insertion delay 332.6 ps and skew 64.9 ps at SS, as before; the top's
registers 321.4 to 439.7 ps at SS), flat timing (setup +6.9 ps at SS in
``func_25g`` inside the slice; hold +1.0 ps at FF in the functional modes,
+1.3 ps at FF in ``shift``; paths across the hierarchy keep +22.4 ps and
more), the scan shift through 8 chains of 2,007 or 2,008 flops and 13
lockup latches with no wrong bit, the four-state reset simulation with no
unknown control output at either level, and the rate switch at SS and FF
(at most 4.0 ``rx_slow`` cycles) passed: 8 passed, 0 missed. The
port-register spread of ``shift`` across the hierarchy, printed unjudged,
is 103.3 ps at SS (113.5 ps in release 1.0).

On the same build
-----------------

``make analyses`` passed 5 of 5 (02:00 to 02:10), with no overflow at either
level; the analysis records give this build's figures in their sections
"Release 1.1 build". ``make check-handoff`` found 0 misses.
``signoff run signoff/eq_slice.toml --release -j 6 --out
build/signoff/eq_slice_release``, started once the slice's run had
recorded (01:12 to 01:49, 36 minutes, beside the top's sign-off):

.. code-block:: text

   SIGNOFF PASS eq_slice: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults

``signoff run signoff/manama_eq.toml --release -j 6 --out
build/signoff/manama_eq_release``, once ``make signoff`` had ended (01:59 to
02:43, beside ``make analyses``):

.. code-block:: text

   SIGNOFF PASS manama_eq: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

``bash .ci/run`` on another clean clone, of commit 2da852a (the built
commit with the records, the run table, the hold-buffer script's classes and
the picture and correlation scripts' shared re-route), ended ``6 passed, 0
failed``.

Release 1.1 is named by its commit in the README; the repository keeps no
tags, and release 1.0 is commit f16fdf6, which stays buildable with its own
flow.

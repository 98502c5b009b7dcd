Release 1.0 build
=================

This record follows the release run: ``make signoff`` on a clean clone of
the repository with an empty build folder. The run of commit 1f8cd4a on
2026-12-22 finished as one command, with both levels signed off
(``SIGNOFF PASS``), the own checks passed and the hand-off views built.
An earlier start, on commit ecea875, stopped at the top's clock stage; the
second half of this record tells how the top was finished then and what
the flow took from it. The records ``slice_release`` and ``top_release``
give each level's build, sign-off and own figures; the run of 2026-12-22
gave the same figures (below).

The one-command run of commit 1f8cd4a
-------------------------------------

A new machine, with no earlier build folder. The clone lay in
``/var/cache``, with the lock folder beside it (so the lock check ran), and
``build`` was a new, empty folder inside it. ``make signoff`` ran under
``/usr/bin/time -v``:

.. code-block:: text

   git clone (commit 1f8cd4a), build empty, make signoff                 11:25:32 UTC
   eq_slice, synthesis to hand-off views (96 minutes)                    11:25 to 13:01
     route 2,319 s, eco 1,317 s; every other stage under 200 s
   signoff run signoff/eq_slice.toml -j 8 --record                       13:01 to 13:51
     SIGNOFF PASS eq_slice: 27 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults, record
   manama_eq, synthesis to hand-off views on the slice's views (90 min.) 13:01 to 14:31
     groute 566 s with no overflow, route 1,675 s, eco 1,834 s
   signoff run signoff/manama_eq.toml -j 8 --record                      14:31 to 15:32
     SIGNOFF PASS manama_eq: 29 passed; not applicable: frozen, antenna,
     rebuilt, faults, record
   make own-checks (beside the top's sign-off)                           8 passed, 0 missed
   make handoff (beside the top's sign-off)                              28 files in build/handoff
   make signoff: signoff run eq_slice: exit status 0
                 signoff run manama_eq: exit status 0                    exit status 0 at 15:35:23
   /usr/bin/time: elapsed 4:09:50, maximum resident set 17.4 GB

Both sign-off runs wrote their figures to ``runs/signoff.csv``
(``--record``), and the file came out unchanged, to the last digit, from
the one committed with runs ``slice_release`` and ``top_release``: the
flow repeats its results from the committed files. From the two reports:

.. code-block:: text

   eq_slice   synth_cells=51165 die_area_um2=10663 power_mw=10.843 period_ns=0.9645
              setup_slack_ns=0.00686 hold_slack_ns=0.001024 timed_endpoints=20189
   manama_eq  synth_cells=13843 die_area_um2=57868 power_mw=64.013 period_ns=0.9645
              setup_slack_ns=0.020673 hold_slack_ns=0.00951 timed_endpoints=20954

(The top's ``setup_slack_ns`` is the least over every mode, +20.7 ps, the
clock-gating check at the top's mux gate in ``shift``; in ``func_25g`` it
is +93.7 ps at SS.) The own checks' rate-switch simulation on both routed
netlists gave the same phases as before: shortest 467 ps at SS and 477 ps
at FF, at most 4.0 ``rx_slow`` cycles a switch.

``bash .ci/run`` on another clean clone of the same commit, beside the
run above at a lower priority, ended ``6 passed, 0 failed`` (68 minutes,
11:27 to 12:35; with no lock folder beside that clone, the lock check was
N/A there).

On the build of the one-command run, ``make check-handoff`` found 0
misses and ``make analyses`` passed 5 of 5 (16:00 to 16:21), with no layer
overflow at either level and the least settling time of a rate-clock
synchronizer 794.4 ps in ``func_12g5``, as on the first release build.
``signoff run --release`` at both levels on this build, side by side at
``-j 6`` each, with the lock folder beside the clone:

.. code-block:: text

   signoff run signoff/eq_slice.toml -j 6 --release --out build/signoff/eq_slice_release
       SIGNOFF PASS eq_slice: 28 passed; not applicable: frozen, macros,
       antenna, rebuilt, levels, faults                                  15:56 to 16:57
   signoff run signoff/manama_eq.toml -j 6 --release --out build/signoff/manama_eq_release
       SIGNOFF PASS manama_eq: 30 passed; not applicable: frozen,
       antenna, rebuilt, faults                                          15:56 to 17:20

Release 1.0 is the commit that records this run; it differs from the
built commit 1f8cd4a only in ``runs/``, ``README.md`` and
``doc/handoff.rst``. Release 1.0 is named by that commit, f16fdf6; the
repository keeps no tags.

An earlier attempt, on commit ecea875
-------------------------------------


``make signoff`` now runs the slice's sign-off beside the top's flow, and
the own checks and the hand-off views beside the top's sign-off (``make -j
3`` inside the target), and each sign-off run writes its figures to
``runs/signoff.csv`` (``--record``). A first start on commit 2c50299 was
stopped after 20 minutes to add ``--record`` (commit ecea875); the run
below started again in a new clone with an empty build folder.

.. code-block:: text

   git clone (commit ecea875), build -> an empty folder, make signoff     20:10:25 UTC
   eq_slice, synthesis to hand-off views (112 minutes)                   20:10 to 22:03
   signoff run signoff/eq_slice.toml -j 8 --record: SIGNOFF PASS         22:03 to 22:58
   manama_eq, synthesis to scan chains on the routed slice's views       22:03 to 22:09
   manama_eq clock stage: stopped                                        22:10
     Error: clock.tcl, 220 clock pin scan_clk: buffer clkbuf_1_1__f_scan_clk also clocks _22051_
   make signoff: signoff run eq_slice: exit status 0
                 signoff run manama_eq: exit status none                  exit status 2 at 22:58:07

The new clock stage (commit 2c50299) takes the tree builder's buffers off
each clock pin's net ahead of the mux gates. At the slice they clock
nothing else; at the top, ``scan_clk``'s tree also clocks the AHB
registers' test clock mux (``_22051_``), and the stage stopped on it, as
it was written to. Nothing of the slice's build depended on that case.

Finishing the top in the same build folder
------------------------------------------

Each fix below changed the flow's scripts or settings, and the stages that
they leave as they ran were restamped (``flow.py LEVEL STAGES --restamp``),
not run again; every other stage ran anew.

.. code-block:: text

   58c08b8  a pin's buffers that also clock other cells stay             slice stages restamped
            make manama_eq, from the clock stage                          22:32 to 23:00
            groute: [ERROR GRT-0232] Routing congestion too high          (incremental route after hold repair)
   9a4da97  on GRT-0232, every net routed again                           slice stages restamped
            make manama_eq, from the global route                         23:08 to 23:29
            groute: [ERROR GRT-0116] 52 overflows (M2 22, M4 19, M6 6, M3 5)
            the same stage with a layer adjustment of 0.15: no overflow   23:33 to 23:47
   e05993e  the top's layer adjustment 0.15; clock_mux_direct_ports       both levels' stages restamped
            make manama_eq, from groute_hold                              23:49 to 01:25

Both overflows lay in gcells at slice 0's north-east corner (x 232.6 to
237.1 um, y 190.9 to 196.1 um), where the top's 4 um strip above slice 0,
with the AHB pins on the north edge, meets the column between the slices
and the SRAMs; over the slice only M7 is free. The first global route of
the stage had no overflow there; the 2,966 hold buffers of the repair that
follows it were then routed incrementally around the other nets.

The top's flow then ran to its GDS and views with no failure: 44 minutes
of detailed routing with no violation, and an ECO stage of 17 slew
repeaters and 19 drivers moved to SLVT, routed again with no violation.
The flow's final report on the extracted routes: 20,239 cells, 84.9%
utilization, 8.7% SLVT, setup +93.7 ps and hold +45.3 ps at SS in
``func_25g``; the top's floorplan checks passed (0 misses).

The rest ran on that build in the clean clone, with the lock folder placed
beside it for the sign-off runs:

.. code-block:: text

   signoff run signoff/eq_slice.toml -j 4 --release --out build/signoff/eq_slice_release
                                     SIGNOFF PASS eq_slice: 28 passed     23:08 to 01:02
   signoff run signoff/manama_eq.toml -j 10 --record
                                     SIGNOFF PASS manama_eq: 29 passed    01:26 to 02:18
   make own-checks                   8 passed, 0 missed                   01:26 to 02:35
   make handoff, make check-handoff  0 misses                             02:35 to 02:45

``signoff run signoff/manama_eq.toml -j 12 --release --out
build/signoff/manama_eq_release`` on the same build ended ``SIGNOFF PASS
manama_eq: 30 passed`` (44 minutes, from 02:35). ``make analyses`` on this build (02:45 to 03:00): 5
passed, 0 failed; the worst drop at a slice cell, the top's drop at
``u_slice_0``'s pins plus the slice's own, is 1.545% on VSS (limit 2%),
the top draws 58.18 mW at TT with each slice at 10.84 mW and each SRAM at
3 mW, no layer overflows at either level, and the least settling time of
a rate-clock synchronizer is 794.4 ps in ``func_12g5``. The analysis
records keep the figures of the build of runs ``slice_final`` and
``top_final``.

Released figures
----------------

==========================================  ==========================  =============
target                                      release build               limit
==========================================  ==========================  =============
sign-off, ``eq_slice``                      SIGNOFF PASS (26; 28 with   -
                                            ``--release``)
sign-off, ``manama_eq``                     SIGNOFF PASS (29; 30 with    -
                                            ``--release``)
setup, slice / top, SS ``func_25g``         +6.9 / +93.7 ps             0
hold, slice / top, FF, every mode           +1.0 / +9.5 ps              0
insertion delay, slice                      332.6 ps                    350 ps
skew, slice                                 64.9 ps                     80 ps
insertion delay, block pin to flop          431.1 ps                    600 ps
port registers across the hierarchy         75.7 ps                     100 ps
port skew, top ``rx_fast``                  39.5 ps                     48.2 ps
clock-pin slew, TT, slice / top             41.2 / 40.8 ps              60 ps
worst slew, SS, slice / top                 285.7 / 307.8 ps            320 ps
static IR drop, slice / top                 0.23% / 1.38%               0.5% / 1.5%
power at TT, slice / top                    10.84 / 64.0 mW             -
outline, slice / top                        10,663 / 57,868 um2         10,700 / 58,500
SLVT share, slice / top                     22.9% / 8.7%                32%
rate switch, shortest phase / longest       467 ps / 4.0 cycles         450 ps / 64
hold buffers, slice / top                   1,092 / 5,595               -
==========================================  ==========================  =============

The pending list as released holds no open row (``signoff/pending``); the
README lists the weaknesses with little margin and what is not done.

Runs
====

Each row is one run. WNS, TNS and hold are at SS in ``func_25g``, with ideal
clocks up to detailed placement, with the clock tree and the flow's estimate
from the clock stage on, and on extracted routes for a routed run. Overflow is
that of the global route. The DRC count is the number of markers of the
flow's deck in the rules that the sign-off tool judges. Area is the
standard-cell area of the level, taps included, without its macros.
Synthesis is not timed, and its area is the slice's over the sweep.

=========================================  ============  ========  ========  =========  ========  =========  ==============  ============
run                                        stage         WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC count  area (um2)      hold buffers
=========================================  ============  ========  ========  =========  ========  =========  ==============  ============
synthesis sweep, L = 3 to 7                synth         -         -         -          -         not run    6,229 to 7,262  -
slice, L = 5, outline from plan columns    detail_place  -38.8     -231.9    -7.5       0         not run    8,302           -
slice, L = 5, outline from measured top    detail_place  -12.6     -145.3    -7.5       0         not run    8,134           -
slice, L = 5, own-module register names    detail_place  -14.9     -178.8    -7.5       0         not run    8,127           -
top, L = 5                                 detail_place  0         0         -7.2       0         not run    2,412           -
slice, L = 3                               detail_place  -16.1     -183.0    -7.5       0         not run    7,204           -
top, L = 3                                 detail_place  0         0         -7.2       0         not run    2,227           -
top, L = 3, E2 loaded on grad_valid        detail_place  0         0         -7.2       0         not run    2,194           -
slice, one coefficient copy a lane         clock         +6.9      0         +8.9       -         not run    -               -
slice, one coefficient copy a lane         groute        +0.1      0         +25.9      0         not run    -               -
slice, one coefficient copy a lane         final         +9.0      0         +27.1      0         15,869     6,911           -
top, on the slice's global-route views     clock         +41.4     0         +24.5      -         not run    -               -
top, on the slice's global-route views     groute        -348.0    -5,138.6  -9.0       0         not run    2,515           -
slice, ECO on the clean routes             final         +8.5      0         +23.2      0         0          6,880           -
top, SRAMs on track, trunks to the slices  clock         +7.1      0         +18.2      -         not run    -               -
top, SRAMs on track, trunks to the slices  groute        -12.4     -12.4     +28.6      0         not run    -               -
top, SRAMs on track, trunks to the slices  final         -26.0     -41.9     +25.1      0         0          2,556           -
slice, closure pass                        clock         +5.2      0         +21.9      -         not run    -               -
slice, closure pass                        groute        +0.1      0         +31.2      0         not run    -               -
slice, closure pass                        final         +3.5      0         +29.8      0         0          6,964           1,099
top, closure pass, MAC pins at east end    clock         +90.8     0         +29.6      -         not run    -               -
top, closure pass, MAC pins at east end    groute        -48.6     -114.4    +31.1      0         not run    -               -
top, closure pass, before the ECO          final         -48.4     -48.4     +26.9      0         not run    2,607           -
top, closure pass, after the ECO           final         +64.3     0         +26.9      0         0          2,607           2,392
slice, repair pass, after the ECO          final         +3.5      0         +29.9      0         0          6,965           -
top, repair pass, AHB pins by MAC pins     clock         +18.0     0         +31.3      -         not run    -               -
top, repair pass, AHB pins by MAC pins     groute        +8.3      0         +43.0      0         not run    -               -
top, repair pass, after the ECO            final         +37.9     0         +47.5      0         0          2,741           5,187
slice, final build, empty folder           final         +3.5      0         +29.9      0         0          6,965           -
top, final build, port registers apart     clock         +18.0     0         +31.3      -         not run    -               -
top, final build, port registers apart     groute        +21.5     0         +43.0      0         not run    -               -
top, final build, after the ECO            final         +29.0     0         +39.7      0         0          2,750           5,323
slice, release build, mux on the pins      clock         +5.2      0         +24.6      -         not run    -               -
slice, release build, mux on the pins      groute        +0.2      0         +31.2      0         not run    -               -
slice, release build, after the ECO        final         +6.9      0         +30.7      0         0          6,963           1,092
top, release build, mux on the pins        clock         +32.2     0         +27.1      -         not run    -               1,766
top, release build, adjustment 0.15        groute        +27.9     0         +48.2      0         not run    -               5,229
top, release build, after the ECO          final         +93.7     0         +45.3      0         0          2,768           5,595
top, release 1.0 rebuilt, after the ECO    final         +93.7     0         +45.3      0         not run    -               5,595
top, A: chains by gate, 10 ps margin       clock         +32.6     0         +30.7      -         not run    -               1,458
top, A: chains by gate, 10 ps margin       groute_hold   +3.9      0         +32.5      0         not run    -               2,060
top, B: A, chains in the tree's order      clock         +62.0     0         +32.8      -         not run    -               1,236
top, B: A, chains in the tree's order      groute_hold   +29.8     0         +34.0      0         not run    -               1,774
top, C: B, SRAM clock four levels up       clock         +13.8     0         +31.6      -         not run    -               798
top, C: B, SRAM clock four levels up       groute_hold   +2.8      0         +33.4      0         not run    -               1,271
top, C, after the ECO                      final         +22.0     0         +32.7      0         not run    2,468           1,400
top, D: C, ECO hold margin 10 ps           final         +5.2      0         +33.3      0         not run    -               1,528
slice, release 1.1, one command            final         +6.9      0         +30.7      0         0          6,963           1,092
top, release 1.1, one command              clock         +13.8     0         +31.6      -         not run    -               798
top, release 1.1, one command              groute_hold   +2.8      0         +33.4      0         not run    -               1,271
top, release 1.1, one command              final         +22.0     0         +32.7      0         0          2,468           1,400
slice, rx mends build, empty folder        final         +6.9      0         +30.7      0         0          6,963           1,092
top, rx mends, laid out again              clock         +23.1     0         +31.2      -         not run    -               897
top, rx mends, laid out again              groute_hold   +68.1     0         +33.7      0         not run    -               1,323
top, rx mends, after the ECO               final         +91.0     0         +33.1      0         0          2,460           1,374
=========================================  ============  ========  ========  =========  ========  =========  ==============  ============

The records of the runs that decided something are the synthesis sweep, the
slice placement, the top placement, the slice clock tree, the slice route,
the slice sign-off, the slice's ECO, the top clock tree and route, and the
closure pass of each level (``slice_closure``, ``top_closure``) and the
repair pass (``slice_repair``, ``top_repair``), and the final build of
each level (``slice_final``, ``top_final``) with its release runs
(``release_runs``), the release build (``slice_release``, ``top_release``,
``release_1_0``), and the recovery of the top's hold buffers
(``top_hold_sources``, ``top_hold_recovery``), release 1.1
(``release_1_1``) and the top laid out again with the rx mends
(``top_rx_mends``). The last column counts the
level's hold buffers at the end of the row's stage, from the stages' logs;
a dash where the run's record did not count them. The top's
routed row is the flow's own report on the extracted routes; the
sign-off figures of both levels stand in runs/signoff.csv.

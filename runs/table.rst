Runs
====

Each row is one run. WNS, TNS and hold are at SS in ``func_25g`` with ideal
clocks, and hold is listed for completeness only, since it is not judged
before the clock tree. Overflow is that of a global route estimate that is
not kept. No run has been routed in detail, so there is no DRC count yet.
Area is the standard-cell area of the level, taps included, without its
macros. Synthesis is not timed, and its area is the slice's over the sweep.

=========================================  ============  ========  ========  =========  ========  =========  ==========
run                                        stage         WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC count  area (um2)
=========================================  ============  ========  ========  =========  ========  =========  ==========
synthesis sweep, L = 3 to 7                synth         -         -         -          -         not run    6,229 to 7,262
slice, L = 5, outline from plan columns    detail_place  -38.8     -231.9    -7.5       0         not run    8,302
slice, L = 5, outline from measured top    detail_place  -12.6     -145.3    -7.5       0         not run    8,134
slice, L = 5, own-module register names    detail_place  -14.9     -178.8    -7.5       0         not run    8,127
top, L = 5                                 detail_place  0         0         -7.2       0         not run    2,412
slice, L = 3                               detail_place  -16.1     -183.0    -7.5       0         not run    7,204
top, L = 3                                 detail_place  0         0         -7.2       0         not run    2,227
top, L = 3, E2 loaded on grad_valid        detail_place  0         0         -7.2       0         not run    2,194
=========================================  ============  ========  ========  =========  ========  =========  ==========

The records of the runs that decided something are the synthesis sweep, the
slice placement and the top placement.

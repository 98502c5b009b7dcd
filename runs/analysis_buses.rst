Congestion and the buses into the slices
========================================

Release 1.1 build
-----------------

``make analyses`` (5 passed, 0 failed, 02:00 to 02:10 UTC on 2026-12-23) on the release 1.1 build, the one-command ``make signoff`` of commit 9bcf6e2 (record ``release_1_1``), after both levels' sign-off runs had written their reports. No overflow at either level. The
slice uses 32.45% of its routing resources (M2 57.12%), the top 15.38%
(M3 23.22%, M7 5.64%; 168,806 um routed on M2 to M7). The buses into the
slices keep, in ``func_25g``, at least 468.3 ps of setup (``u_slice_3``'s
``win_sample``, whose longest net is 139.0 um) and 156.8 ps of hold
(``u_slice_3``'s ``coef_value``), and in ``func_12g5`` 1,408.8 ps and
149.3 ps. Every bus passed.

Final build
-----------

``make analyses`` on the routed levels of runs ``slice_final`` and
``top_final``: no overflow at either level. M2 to M6 of the slice are used
56.96, 30.30, 45.51, 3.17 and 22.45% (as in the repair pass, the slice
being the same build), and M2 to M7 of the top 17.76, 23.85, 14.54, 16.06,
9.47 and 8.02%. The 624 bus nets into the slices are at most 140.1 um long
(``u_slice_3``'s window samples), and their worst slack at SS in
``func_25g`` is +398.8 ps for setup (``u_slice_3``'s window samples) and
+137.1 ps for hold (``u_slice_3``'s coefficients). The two pictures now
show this build.

Repair pass
-----------

``make analysis-buses`` on the routed levels of runs ``slice_repair`` and
``top_repair``: no overflow at either level. M2 to M6 of the slice are used
56.96, 30.30, 45.51, 3.17 and 22.45%, and M2 to M7 of the top 17.66, 23.94,
14.26, 15.97, 9.84 and 7.95%. The 624 bus nets into the slices are at most
139.6 um long (``u_slice_3``'s window samples), and their worst slack at
SS in ``func_25g`` is +411.5 ps for setup and +130.2 ps for hold. The two
pictures now show this build. The first attempt, inside ``make analyses``,
could not run while the top's sign-off report was being written.

Closure pass
------------

``make analyses`` on the routed levels of runs ``slice_closure`` and
``top_closure``: no overflow at either level. M2 to M6 of the slice are
used 56.8, 30.4, 45.6, 3.1 and 22.6%, and M2 to M7 of the top 22.8, 24.3,
18.2, 17.2, 13.2 and 8.2%. The 624 bus nets into the slices are at most
143 um long (``u_slice_3``'s window samples), and their worst slack at SS
in ``func_25g`` is +371.0 ps for setup and +151.9 ps for hold. The two
pictures now show this build.

The sections below describe the first run of the analysis, on the build of
commit d9ad738.

The sample window and the coefficient broadcast are the widest buses of the
block. Each slice takes a window of 60 bits (10 samples) from the top's
window registers on its west edge and 96 coefficient bits from the top's
port registers on its east edge, so the top drives 624 nets into the four
slices. At 62% utilization in the slices these buses are the specification's
first known risk.

The run
-------

``make analysis-buses ANALYSIS_ARGS="--build /var/cache/manama-eq/snap-d9ad738
--out DIR"``, with its results in a folder outside the read-only snapshot,
worked on the routed databases of commit d9ad738. For each level it took the
detailed routes out of a copy of ``final.odb`` in the session, routed every
signal net again with the flow's global route settings (the level's signal and
clock layers and a layer adjustment of 0.25) and saved the router's congestion
as a heat map. The router's own usage table gives the figures by layer, and
the routed length by layer is the sign-off routing check's. The bus nets were
then timed on the routed top at SS, with its SPEF and the slice's SS view, in
``func_25g`` and ``func_12g5``, and their routed length was summed from
``final.def``.

.. image:: analysis_buses_top.png

.. image:: analysis_buses_slice.png

The slices read as full in the top's map, because their abstract closes M1
to M6 to the top, and the SRAMs, which close M1 to M4, read high. The top's
own routes run in the channels, in the east column around the SRAMs and on
M7 over the slices.

Congestion
----------

Neither level has overflow in any layer.

=====  ==================  ==================  ===============  ===============
layer  slice usage         top usage           slice routed um  top routed um
=====  ==================  ==================  ===============  ===============
M2     56.79%              19.10%              71,433           33,082
M3     29.63%              22.84%              69,254           58,441
M4     44.88%              16.88%              88,169           34,814
M5     2.44%               15.04%              2,661            28,730
M6     22.94%              10.91%              22,664           14,988
M7     -                   6.46%               -                8,488
total  32.00%              16.17%              254,181          178,543
=====  ==================  ==================  ===============  ===============

Both maps agree with the flow's own report of its ``groute`` stage within
one point of usage on every layer (the slice's M2 reads 57.20% there, the
top's 19.19%).

Buses
-----

Setup and hold slack are those of the checks at the slice pins against the
mode's own rx clock. The slice's timing view keeps both legs of its clock mux
live, so in ``func_12g5`` each pin is also checked against ``rx_fast``,
which no register of that mode uses, and those checks (about 440 ps of
slack) are left out.

=========  ==============  ====  =========  ===========  =========  =========
slice      bus             nets  length um  longest um   setup ps   hold ps
=========  ==============  ====  =========  ===========  =========  =========
u_slice_0  ``win_sample``  60    1,039.8    81.9         509.1      131.7
u_slice_0  ``coef_value``  96    476.5      13.7         538.0      116.9
u_slice_1  ``win_sample``  60    473.7      33.8         578.8      115.5
u_slice_1  ``coef_value``  96    447.1      37.1         496.2      106.7
u_slice_2  ``win_sample``  60    530.4      32.3         559.9      122.4
u_slice_2  ``coef_value``  96    360.6      9.7          491.4      110.2
u_slice_3  ``win_sample``  60    2,528.3    137.0        467.2      171.1
u_slice_3  ``coef_value``  96    1,045.0    58.0         523.6      88.5
=========  ==============  ====  =========  ===========  =========  =========

The table is ``func_25g`` at SS. In ``func_12g5`` the lengths are the same,
setup is 1,408 ps or more and hold 79.7 ps or more. The six longest nets
(128 to 137 um) are bits 54 to 59 of ``u_slice_3``'s window, its look-ahead
sample, which is symbol 0 of the next word and is driven from the north end
of the west column, near slice 0, where that symbol enters. The worst setup slack is
467.2 ps at ``u_slice_3/win_sample[57]``, one of them, and the worst hold
slack 79.7 ps at ``u_slice_3/coef_value[1]`` in ``func_12g5``.

Not checked
-----------

Only SS was timed, and the top's timing of the slice pins rests on the
slice's timing view, so paths inside the slices are left to the flat timing.
The fanout of each sample inside a slice (about fifteen multipliers) is the
slice's own routing, which the slice's map shows but this script does not
trace. The miss path was seen with ``--margin 500`` in ``func_25g`` (exit
1, every bus under that margin, since no hold slack reaches it).

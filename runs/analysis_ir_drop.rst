Static IR drop across both levels
=================================

Release 1.1 build
-----------------

``make analyses`` (5 passed, 0 failed, 02:00 to 02:10 UTC on 2026-12-23) on the release 1.1 build, the one-command ``make signoff`` of commit 9bcf6e2 (record ``release_1_1``), after both levels' sign-off runs had written their reports. With each SRAM
at 3 mW and each slice at 10.84 mW, the top's power is 57.66 mW, and the
drop at a slice cell is 10.789 mV on VDD (1.541%) and 10.812 mV on VSS
(1.545%) at ``u_slice_0``, against 2% per rail: the top's 9.189 / 9.312 mV
at that slice's supply pins plus the slice's own 1.600 / 1.500 mV. The
top's worst node is 9.190 mV on VDD (1.313%) and 9.312 mV on VSS (1.330%),
against 1.5%. Every item passed.

Final build
-----------

``make analyses`` (20 minutes) on the routed levels of runs ``slice_final``
and ``top_final``, after the top's whole sign-off run had written its
report. With each SRAM at 3 mW and the top's sign-off power (58.20 mW,
each slice at 10.87 mW), the drop at a slice cell is 10.994 mV on VDD
(1.571%) and 10.907 mV on VSS (1.558%) at ``u_slice_0``, against 2% per
rail: the top's 9.214 / 9.337 mV at that slice's supply pins plus the
slice's own 1.780 / 1.570 mV. The top's worst node (1.316% and 1.334%,
limit 1.5%) and the slice's own drop (0.254% and 0.224%, limit 0.5%)
pass. Every figure equals the repair pass's.

Repair pass
-----------

``make analyses`` ran on the routed levels of runs ``slice_repair`` and
``top_repair`` (the top after its first ECO) while the top's sign-off run
was writing its report. The IR drop and bus analyses read that report and
failed as they could not run, and passed when run again once the report was
there.
With each SRAM at 3 mW and the top's sign-off power:

=====  ==========================  =========  =======  ======
rail   where                       drop       share    limit
=====  ==========================  =========  =======  ======
VDD    top, at ``u_slice_0``        9.214 mV   1.316%   1.5%
VDD    slice, own                   1.780 mV   0.254%   0.5%
VDD    slice cell, both levels     10.994 mV   1.571%   2%
VSS    top, at ``u_slice_0``        9.337 mV   1.334%   1.5%
VSS    slice, own                   1.570 mV   0.224%   0.5%
VSS    slice cell, both levels     10.907 mV   1.558%   2%
=====  ==========================  =========  =======  ======

Closure pass
------------

``make analyses`` on the routed levels of runs ``slice_closure`` and
``top_closure`` gave, with each SRAM at 3 mW and the top at 58.11 mW:

=====  ==========================  =========  =======  ======
rail   where                       drop       share    limit
=====  ==========================  =========  =======  ======
VDD    top, at ``u_slice_0``        9.212 mV   1.316%   1.5%
VDD    slice, own                   1.970 mV   0.281%   0.5%
VDD    slice cell, both levels     11.182 mV   1.597%   2%
VSS    top, at ``u_slice_0``        9.336 mV   1.334%   1.5%
VSS    slice, own                   1.930 mV   0.276%   0.5%
VSS    slice cell, both levels     11.266 mV   1.609%   2%
=====  ==========================  =========  =======  ======

The sections below describe the first run of the analysis, on the build of
commit d9ad738.

The specification allows a static drop of 2% per rail, with 3 mW for each
coefficient SRAM, and the limits files share it out as 1.5% for the top and
0.5% for the slice. A slice cell sees the top's drop at the slice's supply
pins and the slice's own drop on top of it, so the figure that binds is the
sum of the two.

The run
-------

``make analysis-ir-drop ANALYSIS_ARGS="--build
/var/cache/manama-eq/snap-d9ad738 --out DIR"``, with its results in a folder
outside the read-only snapshot, analysed the routed top of commit d9ad738 with
``analyze_power_grid``, once for ``VDD`` at 0.7 V and once for ``VSS``. Each
instance takes the TT power that the sign-off power check wrote for it
(``signoff/manama_eq/power/instances.tsv``, the workload in ``func_25g``),
except that each SRAM takes 3 mW and each slice the 10.81 mW of the slice's
own sign-off power run. The top's 57.77 mW are fed over its 14 M9 straps of
each net, which are its supply pins, as in the sign-off ir check (the
configuration names no ``power.sources``). The slice's own drop is read from
the slice's sign-off ir check, which feeds the slice over its M6 pins.

The layers take the platform's resistance per micron (``setRC.tcl``) times
their minimum width, and M8 and M9, which the platform leaves without one,
take the extraction rules' 8.4e-3 and 8.9e-3 kOhm per micron (0.336 and
0.356 ohm per square). The values are written into the layers directly,
because ``set_layer_rc`` needs the kit's Liberty in the session, and with
the Liberty loaded the same grid, resistances and powers gave a worst drop
of 349 mV (49.9%) and an average of 65 mV. Without it the solver gives the
figures below, close to the sign-off check's.

Results
-------

============================  ===========  ===========  =====
figure                        VDD (mV, %)  VSS (mV, %)  limit
============================  ===========  ===========  =====
top, worst node               9.18, 1.31   9.31, 1.33   1.5%
top at ``u_slice_0`` pins     9.18, 1.31   9.31, 1.33   1.5%
top at ``u_slice_1`` pins     8.78, 1.25   8.77, 1.25   1.5%
top at ``u_slice_2`` pins     8.30, 1.19   8.59, 1.23   1.5%
top at ``u_slice_3`` pins     7.87, 1.12   7.80, 1.11   1.5%
slice alone (sign-off)        1.43, 0.20   1.67, 0.24   0.5%
slice cell in ``u_slice_0``   10.61, 1.52  10.98, 1.57  2%
slice cell in ``u_slice_3``   9.30, 1.33   9.47, 1.35   2%
============================  ===========  ===========  =====

The worst node of the top is the supply of ``u_slice_0``, the northern slice,
and the drop falls from slice to slice towards the south. The sign-off ir
check of the same database read 9.60 mV (1.37%) on ``VDD`` and 9.66 mV (1.38%)
on ``VSS``, because it counts each SRAM at the 2.92 mW that its Liberty view
gives for the workload plus the configured 3 mW. Every figure is within its
limit, and the largest drop at a slice cell is 10.98 mV (1.57%) on ``VSS`` in
``u_slice_0``.

Not checked
-----------

The solver sees each slice as one load tied to all of its supply pins, so
the top's figure at a slice is that of its pins together, and the spread
along the slice's own straps is left to the slice's analysis, whose sources
are ideal. Every slice copy is counted with the power of ``u_slice_0``'s
activity, as the sign-off power check counts it. The SRAM power is the
specification's figure, an estimate, since the SRAM views are not of a real
macro. Dynamic drop and current density were not analysed, and only TT was
run. The miss path was seen with a copy of the slice's sign-off report whose
``VDD`` drop was raised to 6 mV (exit 1, the slice share and the sums at
``u_slice_0`` to ``u_slice_2`` over their limits).

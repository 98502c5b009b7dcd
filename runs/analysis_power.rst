Power at TT in both rates
=========================

Release 1.1 build
-----------------

``make analyses`` (5 passed, 0 failed, 02:00 to 02:10 UTC on 2026-12-23) on the release 1.1 build, the one-command ``make signoff`` of commit 9bcf6e2 (record ``release_1_1``), after both levels' sign-off runs had written their reports. At TT in ``func_25g`` from
the sign-off: each slice 10.843 mW (2.293 mW in its clock tree), the top's
own cells 8.292 mW (3.975 mW, 47.9%, in its clock trees) and the SRAMs
11.83 mW (5.83 mW of it from their views); 63.50 mW for the block in the
sign-off's total (64.01 mW in release 1.0). From the RTL's activity the top
takes 8.659 mW in ``func_25g`` and 4.633 mW in ``func_12g5``; the top's
scaled sign-off in ``func_12g5`` is 4.444 mW.

Final build
-----------

``make analyses`` on the routed levels of runs ``slice_final`` and
``top_final``, at TT, with both SRAMs at 3 mW each:

=============  =================  ==========  ==========  =======
mode           source             total       clock       share
=============  =================  ==========  ==========  =======
``func_25g``   sign-off           58.2 mW     13.2 mW     22.7%
``func_12g5``  scaled sign-off    32.9 mW     7.0 mW      21.3%
=============  =================  ==========  ==========  =======

Each slice takes 10.87 mW (2.32 mW in its clock tree) and the top's own
cells 8.71 mW (3.94 mW in its clock trees) in ``func_25g``.

Repair pass
-----------

``make analyses`` on the routed levels of runs ``slice_repair`` and
``top_repair``, at TT, with both SRAMs at 3 mW each:

=============  =================  ==========  ==========  =======
mode           source             total       clock       share
=============  =================  ==========  ==========  =======
``func_25g``   sign-off           58.2 mW     13.2 mW     22.7%
``func_12g5``  scaled sign-off    32.9 mW     7.0 mW      21.3%
=============  =================  ==========  ==========  =======

Each slice takes 10.87 mW (2.32 mW in its clock tree) and the top's own
cells 8.67 mW (3.91 mW in its clock trees) in ``func_25g``. The top's
sign-off figure now counts the four slices at their own run's power, and
the script's line on the SRAMs' share of it reads 11.83 mW (5.83 mW of it
from their views), no longer negative.

Closure pass
------------

``make analyses`` on the routed levels of runs ``slice_closure`` and
``top_closure``, at TT, with both SRAMs at 3 mW each:

=============  =================  ==========  ==========  =======
mode           source             total       clock       share
=============  =================  ==========  ==========  =======
``func_25g``   sign-off           58.1 mW     13.4 mW     23.0%
``func_12g5``  scaled sign-off    32.9 mW     7.1 mW      21.6%
=============  =================  ==========  ==========  =======

Each slice takes 10.87 mW (2.32 mW in its clock tree) and the top's own
cells 8.61 mW (4.07 mW in its clock trees) in ``func_25g``. The script's
line on the SRAMs' share of the top's sign-off power read -31.67 mW on this
build: it takes that figure to hold the four slices, as the figure of run
``top_route`` did, while this run's holds the SRAM views alone (11.8 mW).
The totals above are built from each level's own figure and do not use
that line, which stays wrong until the script checks what the sign-off's
figure contains.

The sections below describe the first run of the analysis, on the build of
commit d9ad738.

The block's power is that of the top's own cells, four slices and two
coefficient SRAMs, which the specification counts at 3 mW each. The
workload of the top's testbench (``test=workload``, and ``test=workload
+rate=12g5`` at 12.5G) gives the activity, and the figures are at TT.

The run
-------

``make analysis-power ANALYSIS_ARGS="--build /var/cache/manama-eq/snap-d9ad738
--out DIR"``, with its results in a folder outside the read-only snapshot,
took the figures of ``func_25g`` from the sign-off power check of commit
d9ad738. That check simulates the workload on the final netlist of each level
and annotates every pin, but only in the first mode, and it keeps the activity
as a Tcl file of its own, with no VCD or SAIF. A gate-level run of the
workload with all four slices is not short (the sign-off build of one slice's
netlist took about 25 minutes), so ``func_12g5`` was estimated from the RTL
instead.

The script builds the bench with Verilator and a SAIF dump (about three
minutes), runs the workload in both rates (2,613 ns and 5,203 ns, both
``BENCH PASS``), and annotates each register's output and each input port of
every level's final netlist with the toggles of the RTL bit that it holds.
That covers 2,900 of the top's 2,923 registers and all 3,307 of each
slice's. The 13 lockup latches and the 10 flops of the two AHB state
machines, which synthesis encoded anew, have no RTL bit. OpenSTA propagates the rest through the netlist with the
level's SPEF and the mode's SDC, one copy of the slice at a time. The same
estimate in ``func_25g`` lies within 3% of the sign-off figure at the top
(8.80 against 8.53 mW) and within 0.1% on every clock tree, but reads each
slice at 20.6 to 21.8 mW against 10.81 mW. Propagation through the slices'
multipliers and adders, whose inputs it takes as independent, gives 14.3 mW
of combinational power where the gate-level run gives 5.30 mW. The figure of
``func_12g5`` is therefore the sign-off figure of ``func_25g`` with its
clock, sequential and combinational power each scaled by the ratio of the
two estimates.

Results
-------

==========  ===============  ========  ========  ========  ========  =======
mode        level            total mW  clock mW  clock %   leak mW   source
==========  ===============  ========  ========  ========  ========  =======
func_25g    top, own cells   8.53      4.01      47.0      0.04      sign-off
func_25g    each slice       10.81     2.30      21.3      0.21      sign-off
func_25g    two SRAMs        6.00      -         -         -         specification
func_25g    block            57.77     13.21     22.9      0.88      sum
func_12g5   top, own cells   4.58      2.21      48.3      0.04      scaled
func_12g5   each slice       5.52      1.20      21.7      0.21      scaled
func_12g5   two SRAMs        6.00      -         -         -         specification
func_12g5   block            32.65     7.01      21.5      0.88      sum
==========  ===============  ========  ========  ========  ========  =======

The clock trees take 22.9% of the block in ``func_25g`` and 21.5% in
``func_12g5``. At 12.5G every register and clock net switches half as often,
and the top's clock tree keeps a larger share, since its ``hclk`` tree and
the mux's fast leg, which still runs on ``rx_fast``, do not slow down.

The estimate from the RTL sees each slice with its own samples. In
``func_25g`` ``u_slice_2`` reads 5.8% above ``u_slice_0``, and in
``func_12g5`` 5.7%, while the sign-off check counts every copy with
``u_slice_0``'s activity. The sign-off check counts each SRAM at the 2.92 mW
that its view gives for the workload plus a configured 3 mW, 5.92 mW in all,
so its top reads 63.61 mW where this table reads 57.77 mW.

Not checked
-----------

The figures of ``func_12g5`` are an estimate, since the ratio comes from
propagated activity and not from a gate-level run. No glitch power is
counted in either mode. The SRAM figure is the specification's, not a
measurement. The bench used for the RTL runs is the one in the work tree at
the time of the run, whose workload vectors are those of d9ad738. The
specification sets no power limit, so the script has no miss path. It was
seen to stop with exit 2 on a build that lacks the slice's sign-off report.

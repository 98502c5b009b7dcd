Settling time of the clock mux synchronizers
============================================

Release 1.1 build
-----------------

``make analyses`` (5 passed, 0 failed, 02:00 to 02:10 UTC on 2026-12-23) on the release 1.1 build, the one-command ``make signoff`` of commit 9bcf6e2 (record ``release_1_1``), after both levels' sign-off runs had written their reports. In the functional modes the
shortest settling time is 815.0 ps, at the slices' ``u_fast_select_sync``
(``hclk`` to ``rx_fast``) in ``func_12g5``; the top's own keep 847.1 ps and
more in ``func_25g``. In ``shift``, whose 300 ps setup uncertainty the
analysis counts, the shortest is 576.3 ps in the slices and 577.1 ps at the
top, against 964.5 ps. All 60 synchronizer rows passed.

Final build
-----------

``make analyses`` on the routed levels of runs ``slice_final`` and
``top_final``: in ``func_25g`` the shortest settling time is 818.6 ps, at
the top's ``u_fast_select_sync`` (``hclk`` to ``rx_fast``), then 825.1 ps at
the top's ``u_fast_other_sync``. Every synchronizer passed.

Repair pass
-----------

``make analyses`` on the routed levels of runs ``slice_repair`` and
``top_repair``: in ``func_25g`` the shortest settling time is 817.9 ps, at
the top's ``u_fast_select_sync`` (``hclk`` to ``rx_fast``), then 824.7 ps at
the top's ``u_fast_other_sync`` and 841.9 ps in the slices. Every
synchronizer passed.

Closure pass
------------

``make analyses`` on the routed levels of runs ``slice_closure`` and
``top_closure``: in ``func_25g`` the shortest settling time is 842.0 ps
(each slice's ``u_fast_select_sync``, from ``hclk`` to ``rx_fast``), and
the top's own mux synchronizers keep 847.8 ps or more.

The sections below describe the first run of the analysis, on the build of
commit d9ad738.

Each of the five clock muxes (the top's ``u_clock_mux`` and one in each
slice) brings ``rate_sel`` into each leg through a two-flop synchronizer, and
each leg's enable into the other leg through another. The two enable
synchronizers cross between ``rx_fast`` and ``rx_slow`` (``u_fast_other_sync``
samples the slow leg's enable on ``rx_fast``, ``u_slow_other_sync`` the fast
leg's on ``rx_slow``), and the select synchronizers cross from ``hclk``. The
settling time of a synchronizer is the setup slack of the path from its first
stage to its second, which is the time the first stage has to resolve.

The run
-------

``make analysis-mux-sync ANALYSIS_ARGS="--build
/var/cache/manama-eq/snap-d9ad738 --out DIR"``, with its results in a folder
outside the read-only snapshot, timed the flat design of commit d9ad738 at SS
in each mode. It reads both routed netlists as one hierarchical design with
the joined SPEF of ``scripts/flat_spef.py``, as the flat timing does, and
reuses the build's joined SPEF when it is newer than both levels' SPEF. The
first stage's source is found from the netlist graph, because
``find_timing_paths`` to a first stage stopped OpenSTA with a segmentation
fault.

Results
-------

The four copies in the slices read the same figure to 0.1 ps, since both
stages of a synchronizer hang on the slice's own tree behind the same pin.

=========  ======================  ==================  ========  ===========
mode       synchronizer            crossing            top (ps)  slices (ps)
=========  ======================  ==================  ========  ===========
func_25g   ``u_fast_other_sync``   rx_slow to rx_fast  847.3     847.6
func_25g   ``u_slow_other_sync``   rx_fast to rx_slow  1,812.4   1,811.1
func_25g   ``u_fast_select_sync``  hclk to rx_fast     847.9     846.5
func_25g   ``u_slow_select_sync``  hclk to rx_slow     1,812.4   1,810.2
func_12g5  ``u_fast_other_sync``   rx_slow to rx_fast  817.3     817.6
func_12g5  ``u_slow_other_sync``   rx_fast to rx_slow  1,782.4   1,781.1
shift      ``u_fast_other_sync``   rx_slow to rx_fast  577.3     577.6
shift      ``u_slow_other_sync``   rx_fast to rx_slow  1,542.4   1,541.1
=========  ======================  ==================  ========  ===========

The settling time is the rx clock's period less the first stage's clock to
output (62 ps at SS), the inverter between the stages, the second stage's
setup and the mode's setup uncertainty (30 ps, 60 ps and 300 ps), which is
why shift reads 270 ps less than ``func_25g``. In the functional modes the
shortest between the rate clocks is 817.3 ps (``func_12g5``, the top's
``u_fast_other_sync``), and in shift 577.3 ps.

Not checked
-----------

The specification gives no failure rate for the synchronizers, so the script
holds each settling time to 0 ps unless ``--min-settle`` sets a bound. No
mean time between failures is computed, because the kit gives no resolution
time constant for its flops. Only SS was timed. The script's miss path was
seen with ``--min-settle 900`` in ``func_25g`` (exit 1, 10 of 20
synchronizers under the bound).

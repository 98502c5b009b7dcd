Slice, final build
==================

This run rebuilt ``eq_slice`` from an empty build folder with ``make
eq_slice``, from synthesis to its GDS, views and hand-off files, with the
flow of commit d91db42. The slice's stages are those of run
``slice_repair``: the clock stage changed in that commit only in the part
that the top alone sets (``clock_port_limit``). The layout picture is
``slice_final.png``, byte for byte the picture of run ``slice_repair``.

The build took 114 minutes on this machine (16 minutes through the clock
tree, 47 minutes of detailed routing on 10 threads, 30 minutes of the ECO
stage's detailed route). Every figure of the flow's final report equals
run ``slice_repair``'s: 53,690 cells, 67.2% utilization, 22.8% SLVT, setup
+3.5 ps at SS and hold +29.9 ps at SS on the extracted routes. The ECO
stage put in the same 4 cells (3 slew repeaters and the reset
synchronizer's leaf buffer) and routed 9 nets again with no violation.

Sign-off
--------

The whole run (``signoff run signoff/eq_slice.toml -j 5 --record``, 83
minutes beside the top's flow) ended:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        51 of 51 items passed
   PASS  clocks       15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS eq_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures equal those that ``runs/signoff.csv`` held, so the recorded
file did not change.

The worst setup and hold path of each mode, from its report:

.. code-block:: text

   setup/func_25g/SS    +3.5 ps   u_terms/group_term_reg[79]/QN to g_lane[4].u_lane/group_s4_reg[24]/D
   hold/func_25g/FF     +1.1 ps   u_gradient/sample_s4_reg[24]/QN to u_gradient/sample_s5_reg[24]/D
   setup/func_12g5/SS   +81.1 ps  rate_sel to u_clock_mux/u_slow_select_sync/stage_reg[0]/D
   hold/func_12g5/FF    +1.1 ps   u_gradient/sample_s4_reg[24]/QN to u_gradient/sample_s5_reg[24]/D
   setup/shift/SS       +68.5 ps  u_clock_mux/en_fast_reg/QN to u_clock_mux/u_slow_other_sync/stage_reg[0]/D
   hold/shift/FF        +1.1 ps   u_gradient/sample_s4_reg[24]/QN to u_gradient/sample_s5_reg[24]/D

Own measurements
----------------

``scripts/clock_tree.py --levels eq_slice`` at SS:

.. code-block:: text

   eq_slice  func_25g  SS latency rx_fast  all  3295  297.3  363.9  331.2  66.6
   MISS  eq_slice func_25g SS rx_fast: insertion delay 363.9 ps over 350 ps (at u_gradient/sample_s5_reg[45]/CLK)
   eq_slice  func_12g5 SS latency rx_slow  all  3295  296.7  363.2  330.5  66.6
   eq_slice  shift     SS latency scan_clk all    32  221.6  286.8  233.3  65.2

The insertion delay stays open at 363.9 ps, as in runs ``slice_closure``
and ``slice_repair`` (``slice_insertion_delay`` in ``signoff/pending``).

``scripts/scan_shift.py eq_slice`` shifted through both chains of 1,647
flops with no wrong bit, and ``scripts/reset_sim.py eq_slice`` found no
unknown control output (0 misses each).

Clock-stage trials on the insertion delay
-----------------------------------------

Two copies of this build's placement, each in a folder of its own, ran the
clock stage again with one more argument to the tree builder, and
``scripts/clock_tree.py --stage clock`` read them at SS in ``func_25g`` on
the placement estimate (their placed databases are byte for byte this
build's):

==========================================  ========  ========  ========  ========
clock stage                                 min (ps)  max (ps)  mean      skew
==========================================  ========  ========  ========  ========
this build                                  308.0     358.1     334.5     50.1
``-sink_clustering_max_diameter 25``        308.0     358.1     327.6     50.1
``-balance_levels``                         308.0     358.1     334.5     50.1
==========================================  ========  ========  ========  ========

On the estimate the latest register is the reset synchronizer's first
flop (``u_reset_sync/u_sync/stage_reg[0]``), which the ECO stage's leaf
buffer later takes earlier; the gradient register that is latest on the
routed tree does not stand out there. Neither argument moved the maximum,
so neither went further than the clock stage.

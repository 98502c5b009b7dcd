Slice repair pass
=================

This pass reran the ``eco`` stage of ``eq_slice`` on the routed database of
run ``slice_closure``, with the flow of commit 2e3e0bc, and the stages after
it. Nothing before the detailed route changed. The layout picture is
``slice_repair.png``.

What changed
------------

The ECO stage's extraction session now lists every signal pin whose slew
on the extracted routes comes within 10% of the libraries' 320 ps limit at
SS. It found the three pins of run ``slice_closure``'s electrical miss and
no other:

.. code-block:: text

   coef_e6_reg[11]/D   288.0  395.2  (VIOLATED)
   coef_e6_reg[18]/D   288.0  349.5  (VIOLATED)
   coef_e6_reg[14]/D   288.0  320.2  (VIOLATED)

Each net is a port buffer at the east edge (x = 227 um) driving a D pin
at x = 82 to 89 um through 28 to 30 fF of wire. The stage puts a BUFx4
halfway along each, at x = 155 to 158 um.

The reset synchronizer's two flops stand at the west edge beside the
reset pin, on leaves of the ungated tree whose other registers stand 150 um
east. They get a leaf buffer of their own again. Two placements were
compared on the routed database with the placement estimate before the run,
at FF on the synchronizer's scan input (``stage_reg[1]/SI``):

=============================  ===========  ===============  ==========
leaf buffer                    place        clock pin slew   hold, SI
=============================  ===========  ===============  ==========
BUFx4                          at the flops 23 ps            -2.8 ps
BUFx12f                        at the flops 18 ps            -0.2 ps
BUFx4                          halfway      61 ps            +14.6 ps
BUFx12f                        halfway      45 ps            +21.5 ps
=============================  ===========  ===============  ==========

A first ECO run put the BUFx4 at the flops, as in run ``slice_eco``. On
its extracted routes the buffer took 82.6 ps at FF behind the long leaf
wire ahead of it, and the scan input missed hold by 16.8 ps, 14 ps worse
than the estimate. That run was stopped before its views were written.
The BUFx12f now stands halfway between the leaf's driver and the flops.

The ECO added 4 cells and routed 9 nets again. Detailed routing ended with
no violation after 30 minutes on 10 threads.

Timing
------

The flow's report on the extracted routes, at SS in ``func_25g`` with both
corners loaded and ``scan_en`` free:

==========================  =========  ==========  ===========
run                         setup, SS  hold, SS    hold, FF
==========================  =========  ==========  ===========
``slice_closure``           +3.5 ps    +29.8 ps    +1.1 ps
first ECO, buffer at flops  +3.5 ps    +29.9 ps    -16.8 ps
this pass                   +3.5 ps    +29.9 ps    +0.6 ps
==========================  =========  ==========  ===========

The slice holds 53,690 cells, 1,099 of them hold buffers, and 480 spares.
Utilization is 67.2% and the SLVT share 22.8%.

Sign-off
--------

The whole run (``signoff run signoff/eq_slice.toml -j 5 --record``, 91
minutes beside the top's flow) ended:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        51 of 51 items passed
   PASS  clocks       15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS eq_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

An earlier whole run on the same build ended ``SIGNOFF FAIL`` only because
the rows ``eq_slice:electrical`` and ``eq_slice:clocks`` were still in the
pending list with nothing failing under them. They were taken out and the
run repeated.

==============  ======  =========  ================================================================
check           corner  slack      path
==============  ======  =========  ================================================================
setup func_25g  SS      +3.5 ps    u_terms/group_term_reg[79]/QN to g_lane[4].u_lane/group_s4_reg[24]/D
setup func_12g5 SS      +81.1 ps   rate_sel to u_clock_mux/u_slow_select_sync/stage_reg[0]/D
setup shift     SS      +68.5 ps   u_clock_mux/en_fast_reg/QN to u_clock_mux/u_slow_other_sync/stage_reg[0]/D
hold, all modes FF      +1.1 ps    u_gradient/sample_s4_reg[24]/QN to u_gradient/sample_s5_reg[24]/D
hold, all modes SS      +29.9 ps   g_lane[5].lane_nonlinear_coef_reg[15]/QN to g_lane[4].u_lane/group_s4_reg[53]/SI
==============  ======  =========  ================================================================

The worst slew at SS is 285.8 ps at ``coef_e6_reg[22]/D`` (limit 320). The
worst clock-pin slew at TT is 51.1 ps, at the reset synchronizer's
``stage_reg[1]`` (limit 60; 126 ps in run ``slice_closure``). Port
registers stand within 33.4 ps of their mean at SS (limit 48.2 ps). The
static drop is 0.25% on VDD and 0.22% on VSS (limit 0.5%), and power
10.87 mW at TT.

Own measurements
----------------

``scripts/clock_tree.py`` at SS on the routed slice: insertion delay
297.3 to 363.9 ps, mean 331.2 ps, skew 66.6 ps. The insertion delay stays
over its 350 ps budget at ``u_gradient/sample_s5_reg[45]``, at the end of
a leaf of the gradient gate's tree, as in run ``slice_closure``; this pass
did not touch the tree. The scan shift passed through both chains of
1,647 flops, and the four-state reset simulation found no unknown control
output.

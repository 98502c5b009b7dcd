Top repair pass
===============

This pass rebuilt ``manama_eq`` from its pin placement with the flow of
commit 2e3e0bc and the ECO stage of the commit that lands this record, on
the slice of run ``slice_repair``. The layout picture is
``top_repair.png``.

What changed
------------

- The AHB pins, with ``hclk`` and ``hresetn``, join the MAC pins above the
  column between the slices and the SRAMs (x = 225.6 to 239.4 um on the
  north edge). In run ``top_closure`` they stood about 100 um west, and the
  AHB outputs missed setup by 881 ps before the global route's repair.
- The global route's repair lifts the case analysis on ``test_mode`` while
  it repairs slew and wire length, so that the buffers it puts on that net
  are sized like any other.
- Hold repair after the global route keeps 25 ps at FF (10 ps before),
  since the routed wires of run ``top_closure`` took back up to 23 ps.
- The port-register move of the clock stage counts the registers that face
  the slices' data pins (748 slice inputs and 512 outputs), 1,347 rx
  registers in all. It moved 2.
- ``scan_out`` gets a maximum delay from the slices' ``scan_out`` pins in
  shift (6 ns, so 0.7 ns for the gate and port buffer after the tester's
  half period and the uncertainty).
- The ECO stage puts a repeater on each signal net within 10% of the slew
  limit on the extracted routes, and clears every wire for a whole
  detailed route on the kept guides (see below).

Timing through the stages
-------------------------

At SS in ``func_25g`` (hold at FF where the session loads both corners):

==============================  =========  =========  ========
stage                           setup      hold, FF   overflow
==============================  =========  =========  ========
clock, after repair             +18.0 ps   +9.0 ps    -
clock_hold, shift               +16.9 ps   +9.6 ps    -
groute, before repair           -28.9 ps   -3.0 ps    0
groute, after repair            +8.3 ps    +21.9 ps   0
groute_hold, shift              +19.0 ps   +25.0 ps   0
groute_hold, func_25g           +8.3 ps    +25.0 ps   0
final, after the ECO (SPEF)     +37.9 ps   +4.7 ps    -
==============================  =========  =========  ========

The tree stage inserted 1,808 hold buffers and ``clock_hold`` 174 more.
The global route's repair with its 25 ps margin inserted 2,963 and
``groute_hold`` 242, against 588 in all after the global route of run
``top_closure``.

ECO
---

The extraction session listed 116 pins within 10% of the slew limit at SS,
61 of them over 320 ps: the slices' ``scan_in`` pins behind the top's
chain segments (up to 811 ps at ``u_slice_2/scan_in[0]``), the
``cfg_target`` nets and a few AHB and scan-enable nets. The stage put 13
BUFx4 repeaters in the column between the slices and the SRAMs. Its first
repeater places took the instance centre of a slice or SRAM pin and fell
on the SRAMs; they now take the pin's own place and keep 3 um off every
macro. Nine nets, the ``cfg_target`` bits among them, found no such place
and were left as they were.

The incremental detailed route then stopped twice, about 7 minutes in,
with DRT-1231 on ``u_store/command_data_reg[15]/SE``, a pin of a scan
enable net that the ECO had not touched and with no new cell within 6 um.
The stage now clears every wire of the top after its incremental global
route and routes all nets again on the kept guides (on the top only). That
took 38 minutes on 10 threads and ended with no violation.

On the extracted routes the flow's report finds two nets over the slew
limit at SS, both driven by INVx2 cells beside the slices:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   _12818_/Y                             320.00  379.04  -59.04 (VIOLATED)
   _12806_/Y                             320.00  325.33   -5.33 (VIOLATED)

A single-corner session at FF on the routed top, with the SPEF read before
the constraints, finds hold met by +7.8 ps in ``func_25g`` and in
``shift`` (run ``top_closure``: -12.9 and -14.6 ps).

Sign-off
--------

The whole run (``signoff run signoff/manama_eq.toml -j 8 --record``, 84
minutes) on the top after its first ECO ended:

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  constrained  26 of 26 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   OPEN  electrical   16 of 19 items passed
         fail slew/func_25g/SS: 2 pins over; worst _12818_/Y 0.379 ns (at most 0.32), _12806_/Y 0.3253 ns (at most 0.32)
   FAIL  clocks       20 of 21 items passed
         fail port_skew/func_25g/SS/rx_fast: 0.049044 ns (at most 0.048225), u_window/word_t1_reg[27]/CLK at 0.4284, mean 0.3794; 16 of 288 port registers over
   FAIL  levels       1 of 2 items passed
         fail pending/*: nothing fails under the pending row manama_eq:levels: remove the row
   SIGNOFF FAIL manama_eq (not signed off): 26 passed; failed: clocks, levels; open: electrical

Levels failed only on its pending row: the row was written while the
slice's whole run was still going, and the slice's ``SIGNOFF PASS`` was
there when the check read it (``build/signoff/eq_slice/report.json says
PASS``). The row is gone now. Slack and constraints, which run
``top_closure`` missed (hold at FF and in shift, ``scan_out`` in shift),
pass.

==============  ======  =========  ================================================================
check           corner  slack      path
==============  ======  =========  ================================================================
setup func_25g  SS      +37.9 ps   u_reset_sync/u_sync/stage_reg[1]/QN to u_ahb/u_rx/result_reg[123]/D
setup func_12g5 SS      +150.6 ps  u_slice_0/soft_valid to u_output/ldpc_soft_reg[76]/D
setup shift     SS      +37.6 ps   u_clock_mux/en_fast_reg/QN to u_clock_mux/u_slow_other_sync/stage_reg[0]/D
hold, all modes FF      +7.8 ps    u_lms/g_coef[1].acc_reg[0]/QN to u_lms/g_coef[1].acc_reg[1]/D
hold, all modes SS      +47.5 ps   u_sequencer/burst_t1_reg/QN to u_ahb/u_rx/result_reg[62]/SI
==============  ======  =========  ================================================================

The clock-pin slew is at most 21.6 ps at TT. The static drop is 1.38% on
VDD and VSS (limit 1.5%), at ``u_slice_0``: the slices now count with the
power of their own passed run, and the top's sign-off power is 64.0 mW at
TT (20.4 mW in run ``top_closure``, which counted no slice power).

The port skew miss comes from the clock stage. Counting the registers that
face the slices, it found 1,347 port registers on ``rx_fast`` with a mean
of 400.5 ps on the placement estimate, and moved 2 that stood more than
40 ps late to a nearer leaf. The sign-off counts the 288 registers on the
top's own ports: on the routed top their mean is 379.4 ps, and 16 stand
more than 48.2 ps after it, the ``u_window/word_t1_reg`` bits among them,
which run ``top_closure`` had moved.

A second ECO
------------

With the ECO stage changed so that a net with no place for a repeater has
its driver moved to its SLVT twin, the stage ran again from the same routed
database in a folder of its own. It swapped the eight ``cfg_target``
drivers and one buffer, put the same 13 repeaters in the same places, and
after the whole detailed route (no violation) the flow's extraction found
no pin over the slew limit at SS, with setup +37.9 ps and hold +4.7 ps as
before. No sign-off run was made on it, since the port skew miss above is
in its clock tree too.

Own measurements
----------------

``scripts/clock_tree.py``, ``scripts/flat_timing.py`` and the other own
checks on both routed levels (the top after its first ECO):

==============================================  ============  ===========
figure                                          measured      budget
==============================================  ============  ===========
insertion delay, top pin to any flop, SS        452.3 ps      600 ps
port registers of both levels, spread, SS       81.0 ps       100 ps
flat setup, worst, ``func_25g`` SS              +3.5 ps       0
flat hold, functional modes, FF                 +1.1 ps       0
flat hold, ``shift``, SS / FF                   +32.1 / +7.5  0
flat hold across the hierarchy, worst           +27.3 ps      0
==============================================  ============  ===========

The top's own rx registers are clocked from 351.3 to 434.6 ps (369.0 to
505.2 ps in run ``top_closure``) and its hclk registers from 147.0 to
190.6 ps. The port registers of the top span 354.6 to 432.5 ps and those
of the slices 371.0 to 435.6 ps. The scan shift passed through 8 chains of
2,007 or 2,008 flops, the four-state reset simulation found no unknown
control output, and the SLVT share is 8.7% (top) and 22.8% (slice).
The rate switch on both routed netlists with their extracted delays kept
every phase at or above 467 ps at SS and 477 ps at FF at the five mux
outputs and the slices' clock pins, each switch within 4.0 ``rx_slow``
cycles (limit 64).

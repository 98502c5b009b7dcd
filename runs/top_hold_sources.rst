Top, where release 1.0's hold buffers come from
================================================

This run rebuilt release 1.0's top on this machine, on commit 5de7248,
whose flow behaves as release 1.0's (its new steps stand behind settings
that neither level set), in a build folder of its own with the slice of
the same run. It came out as release 1.0 did: 1,766 hold buffers at the
tree, 495 and 2 in ``clock_hold``, 2,966 after the global route and 366 in
``groute_hold``, and the flow's report after the ECO gave +93.7 ps of setup
and +45.3 ps of hold at SS in ``func_25g``, as in run ``top_release``.

``scripts/hold_buffers.py`` (``make hold-buffers``) then read the build: the
logs of the stages with hold repair, the database of each, and the final
database with its extracted SPEF. For each hold buffer of the final
database, ``scripts/hold_buffers.tcl`` found the worst hold path through its
output at the fast corner in each mode on the extracted routes, and once
more on the global route's estimate (the database after ``groute_hold``, in
``func_25g``). A buffer's class is that of its path in the mode where the
slack without the hold buffers' own delays (their cells and the wires into
them) is least. The skew is capture less launch from the two registers'
early clock arrivals at FF, without the derates' spread, which the check
adds (5% early on the launch, 5% late on the capture, less the common
path's credit).

The classes
-----------

.. code-block:: text

   class                                    buffers  by stage          by mode    skew                slack              slack without         estimate less extracted
   scan shift, one clock gate               2,565    301/7/2251/6/0    2563/1/1   0.0 (-18.0..85.4)   31.8 (12.2..50.4)  15.4 (-95.6..31.2)    0.9 (-14.0..15.5)
   scan shift, two clock gates of one tree  525      293/5/226/1/0     525/0/0    30.4 (-27.3..75.8)  30.0 (9.5..47.2)   -31.0 (-86.3..29.5)   2.3 (-13.6..17.2)
   scan shift, across clock trees           21       0/16/0/5/0        0/0/21     -                   30.7 (28.0..32.3)  -63.9 (-72.0..-56.3)  -
   scan lockup latches                      6        1/0/5/0/0         6/0/0      0.1 (-2.5..6.2)     35.0 (30.0..38.2)  10.7 (9.5..17.2)      -0.7 (-1.9..1.8)
   slice ports                              31       0/0/31/0/0        31/0/0     -                   53.4 (48.3..57.8)  40.5 (35.9..43.2)     -17.9 (-20.9..-17.4)
   synchronizer inputs                      7        0/5/0/2/0         0/0/7      53.1 (53.1..53.1)   44.5 (44.5..44.5)  -49.2 (-49.2..-49.2)  -
   SRAM inputs                              393      304/2/87/0/0      393/0/0    9.1 (-11.5..22.1)   31.0 (18.6..64.9)  -20.8 (-41.3..8.8)    0.4 (-8.0..7.9)
   input ports                              1,113    692/235/169/17/0  0/0/1113   -                   35.8 (24.4..49.1)  -50.9 (-86.9..5.3)    -1.2 (-6.5..10.0)
   other, into u_ahb                        646      64/226/25/331/0   122/0/524  73.5 (-11.4..85.4)  41.5 (23.9..77.1)  -32.5 (-82.4..35.3)   0.9 (-10.8..42.1)
   other, into u_clock_mux                  5        0/0/5/0/0         5/0/0      0.0 (-0.9..0.9)     25.8 (25.5..34.4)  11.4 (9.0..11.7)      0.7 (0.2..2.0)
   other, into u_lms                        57       11/0/45/1/0       57/0/0     56.1 (-6.1..67.2)   23.3 (11.8..38.9)  -15.2 (-28.1..24.0)   8.6 (-4.2..16.1)
   other, into u_reset_sync                 1        0/0/1/0/0         1/0/0      -0.0 (-0.0..-0.0)   33.1 (33.1..33.1)  19.2 (19.2..19.2)     -1.8 (-1.8..-1.8)
   other, into u_sequencer                  4        0/0/2/2/0         4/0/0      -0.5 (-0.8..-0.3)   35.4 (35.1..42.6)  19.4 (19.2..24.1)     0.2 (-1.8..0.4)
   other, into u_store                      28       14/0/13/1/0       28/0/0     77.7 (0.7..86.5)    39.4 (23.1..75.4)  -51.1 (-68.2..52.4)   0.5 (-11.4..7.4)
   other, into u_window                     193      86/1/106/0/0      193/0/0    16.3 (-4.7..52.9)   27.6 (14.4..51.6)  -3.5 (-45.8..26.9)    1.8 (-15.3..15.9)

By stage: the tree, ``clock_hold``, the global route, ``groute_hold``, the
ECO. By mode: ``func_25g``, ``func_12g5``, ``shift``. Each figure in ps is
the median, with the least and the most. No hold buffer sat on the chain
handovers into the slices.

What the table says
-------------------

- Scan shift, 3,111 buffers. 2,251 of the 2,565 on paths within one clock
  gate came from the repair after the global route, whose slack without
  them was +15.4 ps in the median: the 25 ps margin put them there, not a
  miss. The 293 at the tree between two clock gates (``u_lms``'s
  ``gradient_gate`` and ``sum_gate``, and the ungated registers) face a
  skew of 30.4 ps in the median, which the check, with the derates and the
  hold uncertainty, takes as 60.4 ps, since the chains, ordered by place
  within a tree, passed from gate to gate. Within one gate the early skew
  was 0.0 ps in the median and the checked one 10.3 ps (``func_25g``).
- Input ports, 1,113. Every ADC sample bit carries about six buffers: its
  capture register ``u_window/word_t1_reg`` is clocked well after the
  reference register of the input delay (the register nearest the mean
  arrival of all registers). On the tree stage of build B of run
  ``top_hold_recovery``, whose tree is built as here, ``word_t1_reg[140]``
  was clocked at 283.4 ps at FF against the reference's 216.2 ps: the west
  column's leaves hang from level-5 branch buffers that legalization put in
  the channels between the slices, 64 um east of the column, and the leaf
  stage there took 63.9 ps.
- SRAM inputs, 393: the SRAMs' 50 ps input hold, with their clock taken two
  levels above the leaf through a BUFx4. On the same tree stage of build B,
  that buffer took 46.9 ps at FF and the clock reached ``u_bank_0`` 35.6 ps
  after the register that feeds ``wd_in[5]``; here the checked skew was
  28.2 ps in the median.
- Into ``u_ahb``, 646, 524 of them needed in ``shift``: there ``scan_clk``
  clocks the rx registers and the AHB registers through two muxes, and the
  AHB tree comes about 74 ps later.
- The global route's estimate against the extraction: over the 2,998
  endpoints with hold buffers, the estimated hold slack at FF less the
  extracted one had a mean of +1.3 ps and a standard deviation of 4.6 ps;
  95% of the endpoints were at most 6.3 ps, 99% at most 13.6 ps, and all
  at most 25.2 ps (84 endpoints over 10 ps). The largest gaps are on
  ``u_lms`` (median +8.6 ps, at most +16.1 ps) and one ``u_ahb`` path
  (+42.1 ps on a path of three buffers).

Estimate and extraction, net by net
-----------------------------------

``scripts/rc_correlation.py`` routed the final database again globally with
the flow's layers and 15% kept back (``scripts/rc_estimate.tcl``), wrote the
estimate as a SPEF and read it against the final extraction, over all
21,038 nets:

.. code-block:: text

   quantity     nets               count  weighted   median      5%     95%
   capacitance  all nets           21038     0.931    0.728   0.252   1.202
   capacitance  smallest third      7012     0.556    0.533   0.169   1.049
   capacitance  middle third        7013     0.709    0.681   0.305   1.099
   capacitance  largest third       7013     0.978    0.938   0.582   1.281
   resistance   all nets           21038     0.837    0.747   0.449   1.116
   resistance   smallest third      7012     0.681    0.663   0.406   1.110
   resistance   middle third        7013     0.709    0.679   0.441   1.033
   resistance   largest third       7013     0.888    0.862   0.625   1.196

(extracted over estimated). On the large nets the estimate is within a few
percent of the extraction in capacitance (0.978) and 11% high in
resistance; on the small ones it is about twice the extraction, which the
global route's gcell granularity gives and which no scale of a layer's
resistance and capacitance corrects. The layers' values were not scaled:
the hold slack, which is what the margin is for, came out of the estimate
with a bias of +1.3 ps only, and the margin below was set from its spread.

What followed
-------------

Run ``top_hold_recovery``: the chains stitched in the clock tree's order,
the SRAMs' clock taken higher up the tree, the margin after the global
route set from the spread above, and the remaining misses repaired on the
extracted routes in the ECO stage.

Top laid out again with the two rx mends
========================================

Two faults of the top's rx logic lost or corrupted data under traffic and
accesses that the specification allows, and both were mended in the RTL
(commit da8c4a7):

* The same-ONU refresh was dropped whenever an announcement was registered
  in the write-back cycle (``refresh`` in ``eq_sequencer`` had the term
  ``~announce_t1``). When that cycle is also a first word, the first word
  takes the pending announcement and the new one waits for the next burst,
  so the refresh must still be made. A burst that started one idle cycle
  after an early end of the same ONU's burst was then equalized with the
  row as read before the write-back, and wrote that old set back over the
  trained one. The term is now ``~announce_t1 | first``.
* An rx reset cleared the rx side's acknowledge at once (``eq_ahb_rx``). A
  request that the hclk side had already taken then saw its acknowledge
  fall before the rx side had seen the request low, the hclk side raised
  the next request, and the rx side, out of reset, answered the old request
  again as stale. Each later access then took an earlier one's acknowledge
  and data. An answered request now keeps its acknowledge and the done
  state through an rx reset until its fall is seen.

Neither fault had a test. The testbench's new checks (commit 7b0aa8b) were
written from the specification against the unmended RTL and fail there at
both rates: the reset_rx runs play a new generated case, ``refresh``, whose
second bursts differ from the model in all 20 words (first at stream cycle
752), and the reset_h runs sweep chains of five pipelined rx accesses
through rx resets of 2 to 4 rx cycles at 8 phases of ``hclk`` against the
rx clock, in which reads returned an earlier access's data. On the mended
RTL the bench passes 18 of 18 with coverage of 99.8% of lines and 99.1% of
branches and 30 of 30 and 20 of 20 mutants caught.

The top was then laid out again from its RTL, with release 1.1's flow,
settings, floorplan and constraints, on the slice's build, which is release
1.1's. A metal-only change on release 1.1's routed top was the other way;
the handshake mend changes how the acknowledge and the handshake state
take the rx reset, which spare gates reach only through long wires from the
east column, and a new run of the top (47 minutes) was the smaller step. The
metal-only change of ``TRAIN_CFG.hold`` was made on release 1.1's layout, so
it is not part of this top; its scripts run at commit 6398e19.

The final ``make signoff`` at commit 90fdc34 exited 0 after 1 h 34 min,
building nothing again:

.. code-block:: text

   SIGNOFF PASS eq_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS manama_eq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make own-checks: 8 passed, 0 missed
   make check-handoff (after it): 0 misses
   make analyses (after it): 5 passed, 0 failed

The top's ``record`` item is not applicable because its figures changed
(``runs/signoff.csv``: setup 0.014252 ns, hold 0.002208 ns, cell area
2343.53 um2, power 63.5424 mW, 13,807 cells, wire length 167,562 um); the
slice's rows came out unchanged.

The runs
--------

The machine had been replaced, so both levels were built from an empty
build folder. ``make eq_slice`` took 54 minutes and ``make manama_eq`` 47
(route 863 s, ECO 1,005 s). A whole sign-off of each level on the bench as
it stood before the new checks (``signoff run``, no ``--record``) ran
beside the top's flow and after it, to find layout faults early: the slice
ended ``SIGNOFF PASS`` with 28 checks, the top with 30, and ``make
own-checks`` passed 8 of 8. ``make signoff`` then ran on the same build
with the committed bench (commit 209a164), building nothing again.

That first ``make signoff`` was stopped after the slice's run. The slice
passed, but its power read 7.88 mW against 10.84 mW in every earlier run:
the power check reads the activity of the ``test=workload`` run, and the
refresh case, which the bench then played after the workload case in that
run, diluted the workload's activity with its own quieter traffic. The
refresh case moved to the two reset_rx runs, which exist at both rates as
well, and ``make signoff`` ran again at commit 90fdc34. Before that, the
bench with the moved case ran on the mended RTL (18 of 18 passed) and on a
copy with the two unmended files, where exactly the four runs of the two
checks failed:

.. code-block:: text

   FAIL  bench        14 of 18 items passed, 710 s
   fail run/test=reset_rx: BENCH FAIL: stream cycle 752: ldpc_valid/ldpc_soft expected 1/7bdef7bdef78def7be0f7bde47bdef, got 1/e0f661f0c61f07acecc3cf079e0f85
   fail run/test=reset_rx,rate=12g5: BENCH FAIL: stream cycle 752: (the same)
   fail run/test=reset_h: BENCH FAIL: rx reset of 2 rx cycles 8 rx cycles after the first address phase, hclk edge at phase 2 of 8 of the rx period: read of 22c0 in place 1 ended with OKAY and e4106ef6, expected 17379825
   fail run/test=reset_h,rate=12g5: BENCH FAIL: rx reset of 2 rx cycles 2 rx cycles after the first address phase, hclk edge at phase 0 of 8 of the rx period: read of 000c in place 2 ended with OKAY and 17379825, expected 00000000

.. code-block:: text

   groute.log   Total          1915281        291261           15.21%             0 /  0 /  0
   route.log    [INFO DRT-0199]   Number of violations = 0.
   eco: 51 hold buffers at 50 endpoints within 5.0 ps of a hold miss in shift, func_12g5, func_25g
   eco: 60 new cells, 122 nets routed again
   routing violations after the eco: 0

The slice's sign-off figures equal release 1.1's to the last digit
(``runs/signoff.csv``), so its build and views are release 1.1's.

Hold buffers of the top, from the stages' logs:

=============  ===========  ===================
stage          release 1.1  this run
=============  ===========  ===================
clock tree     798          897
clock_hold     274          257
groute         35           78
groute_hold    164          91
ECO            129          51
all            1,400        1,374
=============  ===========  ===================

Figures
-------

From the top's sign-off and the own checks of this build, against release
1.1 (record ``release_1_1``):

=========================================  ===================  ===================
figure                                     release 1.1          this run
=========================================  ===================  ===================
setup, ``func_25g``, SS                    +22.0 ps             +91.0 ps
setup, ``func_12g5``, SS                   +194.2 ps            +176.0 ps
gating setup, ``shift``, SS                +28.6 ps             +14.3 ps
hold, functional modes, FF                 +4.2 ps              +4.9 ps
hold, ``shift``, FF                        +2.2 ps              +2.2 ps
port skew, ``rx_fast``, SS                 22.0 ps              29.5 ps (48.2)
clock-pin slew, TT                         26.8 ps              35.7 ps (60)
worst slew, SS                             308.1 ps             288.0 ps (320)
static drop, top                           1.38%                1.38% (1.5%)
power at TT, ``func_25g``, workload        63.50 mW             63.54 mW
standard-cell area, sign-off               2,351.6 um2          2,343.5 um2
synthesized cells                          13,843               13,807
insertion delay, pin to flop, SS           439.7 ps             417.3 ps (600)
port registers across the hierarchy, SS    69.5 ps              85.5 ps (100)
flat hold across the hierarchy             +22.4 ps             +16.1 ps
flat hold in ``shift``, SS / FF            +31.7 / +1.3 ps      +27.6 / +1.3 ps
rate switch, shortest phase, SS / FF       467 / 477 ps         466 / 477 ps (450)
SLVT share, top                            10.8%                11.1% (32%)
=========================================  ===================  ===================

The worst setup and hold path of each mode:

.. code-block:: text

   setup/func_25g/SS      +91.0 ps    u_reset_sync/u_sync/stage_reg[1]/QN to u_ahb/u_rx/result_reg[25]/D
   hold/func_25g/FF       +4.9 ps     u_lms/active_set_reg[63]/QN to u_lms/shadow_reg[63]/D
   setup/func_12g5/SS     +176.0 ps   u_slice_0/soft_valid to u_output/ldpc_soft_reg[62]/D
   hold/func_12g5/FF      +4.9 ps     u_lms/active_set_reg[63]/QN to u_lms/shadow_reg[63]/D
   gating_setup/shift/SS  +14.3 ps    u_clock_mux/en_fast_reg/QN to u_clock_mux/u_fast_and/B
   setup/shift/SS         +50.2 ps    u_clock_mux/en_fast_reg/QN to u_clock_mux/u_slow_other_sync/stage_reg[0]/D
   hold/shift/FF          +2.2 ps     adc_sample[94] to u_window/word_t1_reg[94]/D

Every budget of release 1.1 is still met. The least setup slack is now the
shift mux's clock-gating check, +14.3 ps against +28.6 ps, from
``en_fast_reg`` to ``u_fast_and``; the functional setup at SS gained 69 ps,
and the worst functional path at SS now ends at the rx result register
instead of the LMS's active set. The port-register spread across the
hierarchy grew from 69.5 to 85.5 ps, with the top's port registers 325.7 to
411.2 ps after the pin, and the rx port skew from 22.0 to 29.5 ps; both stay
within their limits. The causes of these shifts in the new clock tree were
not analysed.

The layout picture is ``top_rx_mends.png`` (the flow's
``reports/final_SS.png``); the floorplan is release 1.1's.

Not done
--------

* No metal-only change was tried for the two mends, so there is no
  comparison of a spare-cell mapping against the new run.
* The top's flow was not run twice, so its repeatability on this machine
  was not measured in this run; the slice's build came out as release
  1.1's.
* No ``--release`` run was made on this build, and no clean clone of
  commit 90fdc34 was built. The analysis records in ``runs/`` still give
  release 1.1's figures; ``make analyses`` passed on this build, but its
  figures were not copied into them.
* The hold change's patch was applied to a copy of commit 209a164 (the
  mended RTL and the bench with the refresh case still in the workload
  runs; ``eco/eco.py hold --copy-only``). Its model tests passed (49), and
  ``signoff run signoff/manama_eq_hold.toml --only
  design,bench,coverage,mutants`` in the copy passed all four: bench 18 of
  18, coverage, and mutants. The copy was not made again after the refresh
  case moved to the reset_rx runs; the patch applies to that bench without
  fuzz (``git apply --check``).

CI
--

``bash .ci/run`` on a clean clone of commit 209a164, at a lower priority
beside the sign-off runs, ended ``6 passed, 0 failed`` after 58 min 37 s.
The CI no longer runs the hold change's copy.

Function checks at both levels
==============================

The sign-off command's function group (lock, design, bench, coverage,
mutants) was run at both levels on the RTL at ``LINEAR_TAPS`` = 3. The slice
is tested where it stands, through the top's bench, so its checks see all
four copies.

The first slice run left two checks open. Its branch coverage was 87.5%,
because no run raised ``test_mode``, and 13 of 20 control mutants were
caught. Of the seven control survivors, four sat on ``grad_valid`` or the
training-enable pipeline that feeds it, two on the reset bypass of test mode
and one in the clock mux. The top left ``grad_valid`` open, so nothing at the
ports could show the first four. The top's E2 registers now load when all four slices flag
their gradient sums, which made that path part of the function. A twelfth
bench run in test mode, on ``scan_clk`` with the other clocks stopped,
reached the test muxes and the reset bypass.

.. code-block:: text

   OPEN  coverage     fail branches: 87.5 % (at least 90), 14 of 16 covered;
         not rtl/eq_clock_mux.sv:58 (cond_then), rtl/eq_reset_sync.sv:17 (cond_then)
   OPEN  mutants      fail control: 65 % (at least 70), 13 of 20 caught

==========================  ==============  ==============  ==============
figure                      slice, first    slice, final    top, final
==========================  ==============  ==============  ==============
bench items                 16 of 16        17 of 17        18 of 18
lines covered               100%            100%            98.8%
branches covered            87.5%           100%            97.7%
mutants caught, all         28 of 30        29 of 30        30 of 30
mutants caught, control     13 of 20        17 of 20        19 of 20
==========================  ==============  ==============  ==============

Four survivors remain. Three are on the slice's training-enable pipeline
(``train_s6`` stuck at 1, the reset value of ``train_s5``), which only keep a
clock gate open longer. One is in the clock mux, where the slow leg's enable
no longer waits for the fast leg's to fall: its only effect is an overlap of
the two clocks during a rate switch, which no port shows while traffic is
stopped, and which only the rate-switch simulation on the routed netlist can
judge. The top's one survivor holds the staged AHB words during an rx reset,
which has no effect at the ports with the bench's clocks. Gate-level
simulation and every layout check were not run.

Datapath latency and training loop from the bench
=================================================

Release 1.1 build
-----------------

``make analyses`` (5 passed, 0 failed, 02:00 to 02:10 UTC on 2026-12-23) on the release 1.1 build, the one-command ``make signoff`` of commit 9bcf6e2 (record ``release_1_1``), after both levels' sign-off runs had written their reports. The datapath latency is 10
cycles (limit 12) from ``test=workload`` at both rates and the training
loop 4 cycles (limit 8) from ``test=training``; both passed.

Final build
-----------

``make analyses`` on the final build read the datapath latency of 10
cycles (limit 12) from ``test=workload`` at both rates and the training
loop of 4 cycles (limit 8) from ``test=training``, and passed.

Repair pass
-----------

``make analyses`` on the repair build read the datapath latency of 10
cycles (limit 12) from ``test=workload`` at both rates and the training
loop of 4 cycles (limit 8) from ``test=training``, and passed.

Closure pass
------------

``make analyses`` on the closure build read the datapath latency of 10
cycles (limit 12) from ``test=workload`` at both rates and the training
loop of 4 cycles (limit 8) from ``test=training``, and passed.

The sections below describe the first run of the analysis, on the build of
commit d9ad738.

The datapath from an ADC word to its soft decisions must take at most 12
cycles, and an error must reach the coefficient that it updates within 8
cycles. Both loops are fixed by the architecture, and the top's testbench
measures them, printing a line ``FIGURE <name> <value>`` for each figure.

The run
-------

``make analysis-loops ANALYSIS_ARGS="--build /var/cache/manama-eq/snap-d9ad738
--out DIR"``, with its results in a folder outside the read-only snapshot,
read the bench logs that the sign-off run of the top kept under
``signoff/manama_eq/bench`` at commit d9ad738. It takes the largest value of
each figure over all runs and checks that the sign-off report's
``bench_max_<name>`` figure is the same, so the number judged is the one that
sign-off recorded.

Results
-------

================  ========================  ======  =====  =========================================
loop              figure                    cycles  limit  runs that print it
================  ========================  ======  =====  =========================================
datapath latency  ``latency_cycles``        10      12     ``test=workload``, ``test=workload,rate=12g5``
training loop     ``training_loop_cycles``  none    8      none
================  ========================  ======  =====  =========================================

The script exits with 2 on this build:

.. code-block:: text

   datapath latency    10 cycles  (limit 12)  pass  from test=workload test=workload,rate=12g5
   cannot run: the bench prints no 'FIGURE training_loop_cycles' line, so the training loop is not measured

The latency of 10 cycles agrees with the specification's datapath table,
which puts the soft values of word *c* on ``ldpc_soft`` in cycle *c* + 10.
The training loop is not measured at d9ad738, because the bench of that
commit prints no training loop figure. A bench that prints ``FIGURE
training_loop_cycles`` in any run is read in the same way. The
specification's loop table gives 4 cycles from the error sign (E0) to the
accumulator (E4).

Not checked
-----------

The figures come from the RTL runs of the sign-off bench check. The gate
simulations of the sign-off run pass the same bench, but their logs are not
read here. The miss path was seen on a copy of the bench logs with the
latency line changed to 13 cycles (exit 1).

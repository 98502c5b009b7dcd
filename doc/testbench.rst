Top-level testbench
===================

The testbench ``manama_eq_tb`` drives one instance of ``manama_eq``, named
``dut``, through its ports alone and checks every output in every rx and hclk
cycle. It never reaches inside the design and never writes files. Eight of
the twelve runs replay the seven vector cases of the reference model, the
two reset_rx runs two cases each. Three
others generate their own traffic and predict it with a kernel of the bench,
written from *Manama-EQ specification*, section Samples and kernel. The
test_mode run replays the workload case and then generates traffic, with the
design in test mode on ``scan_clk``. Each run is selected by plusargs and
ends with ``BENCH PASS`` or ``BENCH FAIL``.

Clocks and stimulus
-------------------

==========  ==================================  ===========================================
clock       period                              phase
==========  ==================================  ===========================================
rx_fast     ``+period_ns``, default 0.9645 ns   first rising edge at half a period
rx_slow     twice rx_fast                       rises with every other rx_fast rising edge
hclk        2.5 ns                              first rising edge at 0.371 ns
scan_clk    10 ns                               free running
==========  ==================================  ===========================================

The edges of rx_fast are placed at multiples of half its period from time
zero, so rounding to the 1 ps resolution never accumulates. hclk runs from
its own phase and is not aligned with the rx clocks.

Each rx cycle of the selected clock (rx_fast at 25G, rx_slow at 12.5G), the
bench drives the rx inputs 0.1 ns after the rising edge and samples the
outputs 0.1 ns before the next one. On hclk it drives 0.3 ns after the
rising edge and samples 0.2 ns before the next. ``ahb_hready`` is tied to
``ahb_hreadyout``, as on a bus with one slave. ``scan_en`` and ``scan_in``
are held at 0, and so is ``test_mode`` in every run but test_mode.

In the test_mode run, ``rx_fast``, ``rx_slow`` and ``hclk`` never toggle.
The rx side and the AHB master of the bench both run on ``scan_clk``, with
the same drive and sample offsets from its rising edge, so an rx cycle and
an hclk cycle of the bench are both a ``scan_clk`` cycle there.

The AHB master issues one transfer at a time. The address phase lasts one
cycle, the write data follows in the data phase, and the master waits in the
data phase until ``ahb_hreadyout`` is high. A transfer that waits more than
400 hclk cycles fails the run. The reset_h runs also issue chains of
transfers back to back, as a pipelined master does: the address phase of
each transfer is driven through the data phase before it and is taken in
that transfer's last cycle.

Power-up
--------

Every run starts with ``rx_rst_n`` and ``hresetn`` low together for 16 hclk
cycles, which is the power-up reset. Outputs are judged only after this
time, because the registers of a netlist may start at any value. At 25G,
``hresetn`` stays low into the first four cycles of the stream and is then
released, so the vectors start as the vector format describes. At 12.5G,
``hresetn`` is released at the end of the power-up reset, ``RATE`` is
written to 1, and ``STATUS[4:0]`` is polled until it reads 11111 before the
first cycle of the stream, which is then driven on rx_slow. ``rx_rst_n``
stays low through all of this.

Checks in every run
-------------------

=====================================  =====================================================
check                                  rule
=====================================  =====================================================
rx outputs                             ``ldpc_valid`` and ``ldpc_soft`` equal the expected
                                       line (vector runs) or the bench kernel (generated
                                       runs) in every compared cycle
soft values while invalid              ``ldpc_soft`` is zero whenever ``ldpc_valid`` is low
valid after an rx reset                ``ldpc_valid`` is low in a cycle *o* if ``rx_rst_n``
                                       was low in any cycle from *o* - 12 to *o* - 3, or
                                       from *o* - 10 to *o* - 1 in test mode
scan output                            ``scan_out`` is zero
AHB idle                               outside a data phase, ``ahb_hreadyout`` is high and
                                       ``ahb_hresp`` is OKAY
AHB ERROR                              an ERROR has ``ahb_hreadyout`` low in its first cycle
                                       and high in its second, with ``ahb_hresp`` high in
                                       both
AHB slave in reset                     from the fourth hclk cycle with ``hresetn`` low to the
                                       cycle after it rises, ``ahb_hreadyout`` is high and
                                       ``ahb_hresp`` is OKAY
unknown values                         no X on ``ahb_hreadyout``, ``ahb_hresp`` or
                                       ``ahb_irq`` after the power-up reset (four-state
                                       simulators only)
responses                              every transfer ends with the response its operation
                                       expects
registers at the end                   ``ID`` reads 0x4D45, ``LINEAR_TAPS`` and the
                                       coefficient width, ``RATE`` reads the run's rate,
                                       ``STATUS[4:0]`` shows it (not in test mode) and
                                       ``STATUS[8]`` is clear
watchdog                               the run ends with ``BENCH FAIL`` when it outlasts
                                       its simulated time budget
=====================================  =====================================================

A run stops after ten failures. A missing or short vector file, an unknown
plusarg value or an AHB list without an end stops the run with ``BENCH
FAIL``, so a check that cannot run never passes.

Vector runs
-----------

The runs workload, training, store, sequence, pipeline and reset_rx read the
folder ``<cases>/<test>``, where ``<cases>`` comes from ``+cases=`` and
defaults to ``tests/cases/taps<L>``, with L the ``LINEAR_TAPS`` of
``eq_pkg``. The files and their fields are those of the vector format of the
reference model. Line *i* of ``stim.hex`` is driven in stream cycle *i*, and
line *i* of ``expect.hex`` is compared in the same cycle when its check bit
is set. The operations of ``ahb.hex`` are started in order, each as soon as
the stream has reached its cycle and the previous one has ended. Operations
of kinds 1 to 3 must end with OKAY, and those of kinds 4 and 5 with ERROR.
After the last line the bench holds the last stimulus with
``mac_burst_start`` low.

The bench also surveys the stimulus, to show that each run holds what its
named check claims, and reports the result as a ``CHECK`` line. In the
pipeline run the survey requires a burst with a 16-word preamble and at least
27 words that is followed by exactly 40 idle cycles and then another burst.

In the reset_rx runs, each time ``rx_rst_n`` rises after the start, the bench
reads ``TRAIN_CFG`` from the next hclk cycle on. The read may end with ERROR
while ``STATUS[8]`` still shows the rx reset, and is then repeated. The first
OKAY must return the value last written, because an rx reset keeps the
applied configuration.

In the training run, the bench rebuilds the PRBS15 training bits of the
first trained burst from ``PRBS_SEED`` and reports the mean absolute
difference between each soft value and the soft target of its training bit,
``sat5(floor(±A / 2^shift))``, over blocks of 50 preamble words. The mean of
the last block must be less than half that of the first.

The same run measures the training loop at the ports. The bench takes the
row that the AHB operations committed for the first trained burst and
predicts each preamble word from that row alone with the bench kernel. The
first word whose soft values differ, word *D*, is the first that sees the
update of preamble word 0. Two positions in the pipeline come from the
specification: a word is equalized with the accumulators of the third
cycle after its own (section Coefficient sets), and its error sign is
registered with its soft value one stage before the output register
(section Datapath pipeline). With the measured latency *L*, the error sign
of preamble word 0 is held in cycle *L* - 1 after the word and its update
in cycle *D* + 3. The bench prints ``FIGURE training_loop_cycles`` with
*D* + 3 - (*L* - 1), the cycles from the one in which the slicer register
holds the error sign to the one in which the accumulator holds the new
value. The check fails, and no figure is printed, when no word differs
from the prediction, or when the first trained burst has no committed row
or is not the first burst of the stream.

Every trained burst of the training run is also held against its PRBS at
each offset of 0 to 23 symbols. The offset whose mean \|soft error\| over
the first 50 preamble words is lowest is taken as the alignment of the
symbols sent. For each burst the bench prints that offset, the mean
\|soft error\| of the first and last 50 words against the PRBS that the
design trains on and against the symbols sent, and the hard decisions that
differ from the symbols sent. The check requires a burst whose preamble
comes five symbols late.

In the sequence run the survey collects the same-ONU announcements that
come near the freeze of a trained burst, counted from the freeze cycle of
the specification (*f* + *P* + 11, or the burst end *e* for an early
freeze). It requires announcements at every offset from -6 to +1 of a
normal freeze and from -5 to +1 of an early freeze.

The reset_rx runs go on with the refresh case once the reset_rx case and
its checks are done, so that the workload runs' activity, from which the
power is read, is the workload's alone. The case starts with an rx reset of its own and
writes its configuration and rows, so the bench only starts its counters
again, and every line and read is compared as in any vector run. In the
case a burst of ONU 70 with a 20-word preamble is announced 17 cycles before
its first word *f*, and the next burst of ONU 70 is announced in cycle
*f* + 1. The first burst ends after 22 words, in its preamble, so it
freezes at once in cycle *f* + 22 while the second announcement is pending.
The second burst starts in cycle *f* + 23, and the announcement of another
ONU comes in that first word. By *Manama-EQ specification*, section Bursts,
and the rule for an announcement in the cycle of a first word in "Where
requests meet" of the interface description, the second burst takes the
frozen set from its first word on, its write-back builds on that set, and
the third announcement waits for the burst after it with ``EVENTS[8]``
clear. The case plays this with a second burst of a 4-word preamble, and
again with ONU 72 and a second burst of preamble 0, and reads ``EVENTS``
and both rows after each. The survey requires both, with the second first word exactly one
cycle after the burst end and the other ONU announced in it, and reports
the result as a ``CHECK`` line.

Generated runs
--------------

The generated runs use a burst pattern of 30 words on and 10 off with random
samples. The coefficient set is loaded by an announced burst with a preamble
of 0, which trains nothing and writes nothing back, from a row that the
bench has committed. Bursts after it are unannounced and keep that set. The
bench kernel computes y for each symbol from the previous, current and next
words, and the soft value with ``SOFT_CFG.shift`` = 9. The expected soft
values of word *c* are compared in cycle *c* + 10. At the end,
``EVENTS[7:0]`` must equal the number of unannounced bursts since the last rx
reset and ``IRQ[1]`` must follow it.

reset_h (25G and 12.5G)
  While traffic runs, ``hresetn`` falls 0, 1, 2 and 3 hclk cycles after the
  first data-phase cycle of a ``TRAIN_CFG`` write, and again after the write
  of word 3 that commits a row. It stays low for five cycles. If it rises in
  cycle *r*, a read with its address phase in cycle *r* + 2 must end with
  OKAY and return the old or the new value, never a mix. A row is read
  through word 0 and its snapshot, and its neighbours on both sides and the
  row with the same address in the other bank must be unchanged. ``RATE``
  must keep the run's rate. Writes during ``hresetn`` and in cycle *r* + 1
  must end with OKAY and have no effect. Halfword, byte, unaligned and
  unmapped accesses must end with ERROR and have no effect.

  A write whose address phase comes one cycle after ``hresetn`` falls, so
  that its data phase sees the slave in reset, must end with OKAY and have no
  effect. This is checked with a ``RATE`` write of the other rate and with a
  write of staged word 0, after which word 3 commits the row.

  ``hresetn`` is then held low for two cycles from 0, 1, 2 and 3 cycles
  after the first data-phase cycle of a ``TRAIN_CFG`` read, of a word 0 read
  of row 50 and of a ``PRBS_SEED`` write, so that the reset cuts an rx
  handshake whose request is up. A new access follows from cycle *r* + 2: a
  ``SOFT_CFG`` read, a read of row 51 through word 0 and its snapshot, and
  a ``TRAIN_CFG`` read. Each must end with OKAY and its own data, never the
  result of the handshake that the reset cut, and ``PRBS_SEED`` must then
  hold the value of the cut write. The wait states of the new accesses are
  printed.

  With traffic stopped, rx accesses are then issued in chains of five,
  back to back, while ``rx_rst_n`` is held low for 2, 3 or 4 rx cycles from
  0 to 12 rx cycles after the first address phase. Pulses are at least two
  rx cycles long, because each of the five levels takes ``rx_rst_n``
  through a synchronizer of its own (specification, section Resets). Each
  of the 39 placements is tried at eight phases of the hclk edge of the
  first address phase against the rx clock, spread evenly over the rx
  period, and with two chains. The bench reaches each phase within a few
  tens of ps by idle hclk cycles before the chain.

  ====================  =====================================================
  chain                 accesses, in order
  ====================  =====================================================
  reads first           ``TRAIN_CFG`` read, word 0 read of row 44, ``EVENTS``
                        read, ``PRBS_SEED`` write, ``SOFT_CFG`` read
  commit first          ``SOFT_CFG`` read, commit of row 45, ``TRAIN_CFG``
                        write, word 0 read of row 44, ``EVENTS`` read
  ====================  =====================================================

  Every register and row holds a value that no other access returns, every
  write brings a new one, and ``EVENTS`` reads 0. A read that ends with
  OKAY must return its own register or row word. Once ``STATUS[9:8]`` has
  cleared, words 1 to 3 of the snapshot, ``TRAIN_CFG``, ``PRBS_SEED`` and
  row 45 are read back. A write that ended with OKAY must read back its
  new value, and one that ended with ERROR the old or the new one. The
  snapshot words must be those of row 44 after an OKAY read of its word 0,
  and those of row 44 or of the snapshot before after ERROR. An access may
  end with ERROR only when the reset meets it: ``rx_rst_n`` fell before its
  response, and its data phase started less than three rx cycles and three
  hclk cycles after ``rx_rst_n`` rose. That is the time ``STATUS[8]`` takes
  to clear through the two synchronizers, with one cycle of each clock
  added for the edges. At least one access must end with ERROR.

  Each chain is followed at once by 16 ``STATUS`` reads, back to back. A
  single ``TRAIN_CFG`` read and a single word 0 read of row 44 are then
  made with the same pulses and with none, each followed by 16 ``STATUS``
  reads and held to the same rules. For each last rx access of a chain and
  each single read, the bench counts the hclk cycles from its response to
  the first ``STATUS`` read with ``STATUS[9]`` = 0, and prints the largest
  count with and without ``rx_rst_n`` low between its address phase and its
  response as an ``INFO`` line. The documents give no bound for it, so the
  count is not judged.

  Next, ``rx_rst_n`` is held low until ``STATUS[8]`` is set.
  A ``TRAIN_CFG`` read, a ``SOFT_CFG`` write and a row read, back to back,
  must end with ERROR, an ``ID`` read after them with OKAY, and
  ``STATUS[9]`` must stay clear, because no request was made. After
  ``rx_rst_n`` rises, ``SOFT_CFG`` must be unchanged.

  Next, ``rx_rst_n`` falls 1.5 rx cycles before the data phase of a
  ``TRAIN_CFG`` write starts. ``STATUS[8]`` is then still clear when the data
  phase starts, and the rx domain is in reset before the request can reach
  it. The write must end with ERROR. ``STATUS[9:8]`` must read 11 at once and
  again after 24 more rx cycles in reset, and an rx access in between must
  end with ERROR. After ``rx_rst_n`` rises, ``STATUS[9:8]`` must clear and
  ``TRAIN_CFG`` must keep its old value.

  A row commit is then caught the same way, eight times, after new data
  were written to staged words 0 to 2. ``rx_rst_n`` rises eight rx cycles
  later, and a write of staged word 0 follows 0 to 7 hclk cycles after it.
  The request of the caught commit stays up until the rx domain answers it,
  two to four hclk cycles after ``rx_rst_n`` rises, and for one or two hclk
  cycles the rx domain is out of reset while it is still up. A staged write
  placed there must wait. At least one of the eight must take wait states,
  the caught commit must leave its row unchanged, and a commit after
  ``STATUS[9:8]`` has cleared must write the new word 0 with the staged
  words 1 and 2.

  Last, a one-cycle ``rx_rst_n`` pulse is placed 1 to 16 rx cycles after the
  address phase of a word 0 read, with the snapshot of another row taken
  before. The read must end with ERROR, or with OKAY and the new row. Words
  1 to 3 must then return the new row after OKAY, and one of the two rows
  after ERROR.

rate_switch
  With traffic stopped, ``RATE`` is written to 1 and later back to 0.
  ``STATUS`` is polled until all five acknowledge bits show the new rate.
  The time from the edge that ends the ``RATE`` write to that poll must not
  exceed 64 rx_slow cycles plus 5 hclk cycles. The 5 hclk cycles cover the
  two-flop synchronizers of ``STATUS``, one poll and the edge alignment. In
  the first switch ``IRQ[8]`` is set, so ``ahb_irq`` must rise within the
  same time and fall when ``IRQ[0]`` is cleared. In the second, ``IRQ[8]`` is
  clear, so ``ahb_irq`` must stay low until it is set. After each switch a
  burst sequence runs at the new rate, the first at 12.5G from an ONU of the
  upper bank.

  Right after each ``RATE`` write, ``IRQ`` and then ``STATUS`` are read, and
  ``IRQ[0]`` must not be set while that ``STATUS`` still shows the old rate.
  While ``STATUS`` is polled, ``ahb_irq`` must be low in every poll that
  shows the old rate. After each burst sequence, ``RATE`` is written with the
  rate it already holds, with ``IRQ[8]`` set. ``IRQ[0]`` must then be set
  within eight reads of ``IRQ``, ``ahb_irq`` must follow it, and
  ``STATUS[4:0]`` must not change.

  Last, the run switches to 12.5G once more and applies a power-up reset,
  ``hresetn`` and ``rx_rst_n`` low together for 16 hclk cycles. ``RATE``
  must then read 0 and ``STATUS[4:0]`` 00000, and a burst sequence from a
  newly loaded set must run at 25G.

Test mode run
-------------

In test mode the clock mux of the top and of every slice, and the test mux
of the hclk domain, select ``scan_clk``, and the reset synchronizers are
bypassed. The run holds ``test_mode`` at 1 and ``scan_en`` at 0 from time
zero, so the design works as in capture on the test clock. It must show no
edge on ``rx_fast``, ``rx_slow`` or ``hclk`` at the end.

The specification states that the synchronizers are bypassed, but not the
reset timing that results. The bench takes the plain reading that a reset
then acts in the cycle in which the pin is low. A transfer in cycle *q* is
accepted when ``rx_rst_n`` is high in cycle *q*, and an rx reset in cycle
*q* clears ``ldpc_valid`` from cycle *q* + 1.

The run first replays the workload case as the 25G vector run does, with
its power-up reset, AHB programming and stream all on ``scan_clk``. The
expected lines hold unchanged in test mode, because the case has no
transfer in the two cycles after its rx reset ends. Every compared line
must match, and the first valid output of each burst must come exactly 10
cycles after its first word.

Generated traffic follows, with a set loaded from a row of the lower bank
and the bench kernel predicting every cycle. In the middle of a burst,
``rx_rst_n`` is held low for one cycle and later for six, and the burst is
still high when it rises in cycle *r*. Each time, ``ldpc_valid`` must be
high in the cycle in which ``rx_rst_n`` falls, low from the next cycle to
cycle *r* + 9, and high in cycle *r* + 10 with the word of cycle *r*. With
the synchronizers in the path it would stay high for two more cycles after
the fall and return two cycles later. The resets clear the active set, so
the words after them come out valid with zero soft values until a set from
a row of the upper bank is loaded for the last bursts. At the end,
``EVENTS`` must count the unannounced bursts since the last rx reset.
``STATUS[4:0]`` is not checked, because the mux enables have no reset and
their clocks never run.

Runs
----

===========================  ================================================  ============
run                          what it checks                                    review items
===========================  ================================================  ============
test=workload                sustained 25G workload of five announced          R3, R8, R13
                             bursts, throughput and latency
test=workload +rate=12g5     the same at 12.5G                                 R3, R8, R13
test=training                400-word preamble on a two-tap channel, the       R1, S2
                             error trend and the trained row, small steps
                             for every class, the training loop, a
                             preamble five symbols late
test=store                   row writes, snapshot reads, commits around a      R2, R11, R14
                             training, sets of all ones and all zeros
test=sequence                same-ONU refresh, also around the freeze, lost    R3, S1, S5
                             and replaced announcements, burst end in
                             mid-preamble
test=pipeline                slicer floor and saturation, a 16-word            R9, R10
                             preamble burst and an exact 40-cycle gap,
                             accumulator limits
test=reset_rx                rx resets in payload, preamble and before         R3
                             traffic, an access after each, then the
                             refresh case: a same-ONU burst in the first
                             word after an early freeze
test=reset_rx +rate=12g5     the same at 12.5G, with RATE kept                 R3, R4
test=reset_h                 hresetn at offsets 0 to 3 after a                 R5, S6
                             configuration write and a row commit, writes
                             into hresetn, an access after hresetn cut a
                             handshake, rx accesses around rx resets,
                             back-to-back rx accesses through rx resets,
                             staged writes behind a caught commit
test=reset_h +rate=12g5      the same at 12.5G, with RATE kept                 R4, R5, S6
test=rate_switch             25G to 12.5G and back, completion time,           R15, S4
                             IRQ[0] and ``ahb_irq``, a RATE write that
                             keeps the rate, a power-up reset at 12.5G
test=test_mode               workload vectors and generated traffic on         R8, R13
                             ``scan_clk`` alone, rx resets without the
                             synchronizer delay
===========================  ================================================  ============

Every run covers R13. The sweep of ``LINEAR_TAPS`` from 3 to 7 covers R12.
The probes cover S4 in every run.

Figures
-------

The workload runs print ``FIGURE symbols_per_cycle_25g`` or
``FIGURE symbols_per_cycle_12g5``, which is 24 times the number of valid
output words divided by the number of valid input words, and
``FIGURE latency_cycles``, the number of cycles from the first word of each
burst on ``adc_sample`` to the first valid cycle of ``ldpc_soft`` (the
largest over the bursts). At ``LINEAR_TAPS`` = 3 they read 24.000, 24.000
and 10. The training run prints ``FIGURE training_loop_cycles`` (see Vector
runs), which reads 4 at 3 taps, from *D* = 10 and *L* = 10. The sign-off
tool takes these lines as the figures ``bench_latency_cycles``,
``bench_training_loop_cycles`` and so on, which the specification's goals
bound.

The reset_h runs print the hclk cycles from the response of an rx access
until ``STATUS[9]`` reads 0 as an ``INFO`` line, because the documents give
no bound for them. At 3 taps the largest count is 3 without an rx reset and
5 with one during the access at 25G, and 4 and 7 at 12.5G.

Running
-------

``scripts/run_bench.sh`` builds the bench with Verilator and runs all
twelve runs, printing one line per run and exiting with a non-zero status on
any failure. Its arguments are the values of ``LINEAR_TAPS`` to run, 3 to 7
by default. For each value it copies the sources listed in ``design.json``
to ``build/bench/taps<L>/src``, edits ``LINEAR_TAPS`` in the copy of
``eq_pkg``, and for values other than 3 generates the vectors with
``model/gen_cases.py`` into ``build/bench/taps<L>/cases``. One value takes
about three minutes, nearly all of it in the C++ build. The twelve runs take
about four seconds together, three quarters of it in the two reset_h runs.

The bench was shown to fail on bad input. One soft bit flipped in a valid
line of the workload ``expect.hex`` gave ``BENCH FAIL`` at that stream
cycle, and a ``stim.hex`` cut short and a missing ``ahb.hex`` each stopped
the run with ``BENCH FAIL``. The AHB and rx checkers were also shown to fail
against a behavioural stand-in of the design with a one-cycle ERROR, a soft
value left on while invalid, a wrong coefficient sign, ``RATE`` cleared by
``hresetn`` alone and a configuration cleared by ``hresetn``.

The test_mode run was shown to fail on bad input as well. Workload
expectations moved one line later, as for a latency of 11 cycles, gave
``BENCH FAIL`` at the first valid output (stream cycle 737), and so did one
soft bit flipped in that line. A copy of the bench that kept the
synchronizer timing in test mode failed in the cycle after each rx reset
fell and again ten cycles after each rise. A copy that held the
``test_mode`` port of the design at 0 failed from the first valid output on.
The rx reset checks also failed when the resets were first placed too early
in a burst, with no valid word ten cycles before the fall, because such a
check cannot run.

The vectors and checks for the training loop and the AHB corner cases were
shown to fail against copies of the design at 3 taps with one fault each.

======================================================  =======================
fault                                                   failing run
======================================================  =======================
bit 2 of an absolute-value pair sum inverted in the     training, pipeline
gradient path of slice 0 (all symbols, or symbol 0)     (all symbols only)
bit 0 of a delayed gradient sample stuck at 0 in        training, workload,
slice 3                                                 reset_rx
bit 1 of a negated pair inverted in slice 1             training
no clamp at the bottom for coefficient 0                pipeline
increase clamped to the bottom for coefficient 4        pipeline
bit 5 of the loaded fraction set for coefficient 7      training
rate match held at 1                                    rate_switch
write enabled while the slave is in reset               reset_h, both rates
rx error answer taken as OKAY                           reset_h, both rates
======================================================  =======================

The pipeline survey also failed on the earlier vectors, whose gap after the
16-word preamble burst was longer than 40 cycles, and so did the late
preamble check and the survey of announcements around the freeze on the
training and sequence vectors before these cases were added. The training
loop check failed without a figure when the pipeline vectors were given to
the training run, whose first trained burst is not the first burst.

The checks added with the cases S2 to S6 were shown to fail against copies
of the design with one fault each, built with the probes.

======================================================  =================================
fault                                                   result
======================================================  =================================
staged writes never wait for a request (``held_busy``   reset_h at both rates: no staged
held at 0)                                              write waited
a wait ends on any acknowledge, not only on that of     reset_h: the SOFT_CFG read after
its own request                                         a cut TRAIN_CFG read returned
                                                        the TRAIN_CFG value
the fast leg's enable rises without waiting for the     rate_switch: the probes saw both
slow leg's                                              legs of all five muxes enabled
                                                        on the switch back to 25G
a cancelled shadow read still returns its data          sequence: soft values wrong from
                                                        stream cycle 3376, and the probes
                                                        saw a refreshed set overwritten
one more stage between the gradient sum and the         training: vectors wrong from
update                                                  stream cycle 469. With the
                                                        failure limit of a bench copy
                                                        raised, the bench and the probes
                                                        gave ``training_loop_cycles`` 5
======================================================  =================================

The copy with the cancelled shadow read passed the earlier sequence
vectors, which had no announcement near a freeze.

The refresh case and the back-to-back chains were shown to fail on the top's
RTL with the two faults below, and to pass once the RTL was mended. The
other runs passed in both. The refresh case then ran in the workload runs,
and after its move to the reset_rx runs it failed again on the unmended RTL
at both rates, at the same stream cycle of the case.

======================================================  =================================
fault                                                   result
======================================================  =================================
a new announcement in the write-back cycle drops the    refresh case at both rates: all 20
same-ONU refresh, also when that cycle is a first word  words of both second bursts wrong
that takes the pending announcement                     from stream cycles 752 and 1183,
                                                        and word 0 of row 70 read back
                                                        0xfe00a000, its committed value,
                                                        for 0xfd00afff
an rx reset clears the acknowledge of a request that    reset_h at 25G: the word 0 read
the hclk side has already taken                         of row 44 in second place of the
                                                        reads-first chain ended with OKAY
                                                        and the data of an earlier
                                                        commit, for pulses ending 10 rx
                                                        cycles after the first address
                                                        phase (2 cycles from 8, 3 from 7,
                                                        4 from 6) at phases 2 and 3 of
                                                        8. At 12.5G, for pulses from 2
                                                        to 4 rx cycles in, the EVENTS
                                                        read in third place ended with
                                                        OKAY and word 0 of row 44
                                                        (0x17379825), and the TRAIN_CFG
                                                        write of the commit-first chain
                                                        ended with OKAY and read back
                                                        its old value. The probe of rx
                                                        requests failed at both rates
======================================================  =================================

At 25G the second fault shows only in a narrow band of phases of hclk
against rx_fast. Chains that started at whatever phase the run had reached
missed it, and a quarter of the rx period per phase caught it in two
placements, so each placement is tried at eight set phases.

Probes
------

``tb/manama_eq_probes.sv`` holds assertions and counters that look inside
the design. It is bound to ``manama_eq`` and is no part of the sign-off
bench, which reaches the design through its ports alone, and it does not
exist in the netlists. It is built with the bench and the sources of
``design.json`` as ``scripts/run_bench.sh`` builds them, with the file added
after ``tb/manama_eq_tb.sv``, and run with the same plusargs. Each run then
prints its ``PROBE`` lines at the end, and an assertion that fails stops the
run with an error.

==================  ===========================================================
probe               what it does
==================  ===========================================================
mux legs            asserts, from the eighth rx_slow edge on, that no mux of
                    the five has ``en_fast`` and ``en_slow`` set together, and
                    counts rx resets, ``hresetn`` pulses and power-up resets by
                    the leg in use, and the changes of the top's leg
refreshes           records where the shadow read of the announcement stands
                    at each same-ONU refresh (queued, granted, in flight,
                    returning or done), counts the refreshes made in the
                    cycle of a first word, and asserts that the refreshed set
                    stays in the shadow register until it is loaded
rx requests         asserts that each rx request rises only while the rx side
                    sees no request and has no acknowledge up, and counts the
                    requests
cut handshakes      counts the rx handshakes that ``hresetn`` cut while their
                    request or acknowledge was up, and the new rx accesses
                    that began to wait while one of them was still up
training loop       cycles from the first cycle in which ``train_s6`` of slice
                    0 is set to the first cycle after the first update of the
                    accumulators
==================  ===========================================================

All twelve runs passed with the probes at 3 taps, with no overlap of the mux
legs, no refreshed set overwritten and no rx request raised early, and every
run that trains reads a training loop of 4 cycles, as the bench does at the
ports.

=========================  ====================================================
run                        probe counts
=========================  ====================================================
test=reset_h               728 rx resets and 23 ``hresetn`` pulses at 25G, 20
                           handshakes cut, 7 accesses started behind one,
                           4,731 rx requests
test=reset_h +rate=12g5    the same resets at 12.5G, 20 handshakes cut, 15
                           accesses started behind one, 4,638 rx requests
test=reset_rx, both rates  4 rx resets at each rate in the reset_rx case;
                           in the refresh case, counted when it ran in the
                           workload runs, 2 refreshes, both in the cycle of
                           a first word
test=rate_switch           4 leg changes and a power-up reset at 12.5G
test=sequence              13 refreshes, with the shadow read queued, granted,
                           in flight and returning twice each, done 5 times
=========================  ====================================================

Mutants and coverage
--------------------

``signoff run signoff/<level>.toml --only mutants`` draws 30 mutants over
all modules and 20 in control logic, and the slice's run mutates the slice
of the bench, ``u_slice_0``.

=========  ==========================  ==========================
level      bench without S2 to S6      this bench
=========  ==========================  ==========================
manama_eq  30 of 30, 19 of 20          30 of 30, 20 of 20
eq_slice   28 of 30, 18 of 20          28 of 30, 18 of 20
=========  ==========================  ==========================

The survivor of the top, ``'~rx_reset_sync'`` stuck at 0 in ``held_busy``
of ``eq_ahb``, stops staged writes from waiting. The staged writes behind a
caught commit in the reset_h runs now catch it. The slice's four survivors
change nothing that the ports of ``manama_eq`` can show. With the refresh
case and the back-to-back chains, on the top's RTL with the same-ONU refresh
in a first-word cycle and the acknowledge kept through an rx reset, the
top's draw is caught 30 of 30 and 20 of 20, with no survivor.

=====================================  ========================================
slice mutant                           why no test at the ports sees it
=====================================  ========================================
``train_s6`` stuck at 1, or            The gradient gate stays open and the
``'train_s4 | train_s5'`` stuck at     gradient registers load in every cycle.
1, in the gradient gate's enable       A training word still passes them in
                                       the cycles in which the gate opens for
                                       it, so its sums are unchanged. Only
                                       ``grad_sum`` between training words
                                       changes, which the interface leaves
                                       undefined while ``grad_valid`` is low
                                       and which the top loads only when all
                                       four slices set ``grad_valid``.
``enable`` of the datapath gate        The datapath registers load in every
stuck at 1                             cycle. Every valid word passes them
                                       while the gate is open for it, and
                                       ``ldpc_soft`` loads zero for every word
                                       that is not valid, so only power
                                       changes.
``train_s5`` set by the rx reset       The slice sets ``grad_valid`` for one
                                       cycle after each rx reset with no
                                       training word behind it. The top loads
                                       its gradient register only when all
                                       four slices set ``grad_valid``, and its
                                       sum stage only for a training word that
                                       its own tags mark, which the reset has
                                       cleared.
``en_fast_in_slow`` stuck at 0 in      This survivor of an earlier draw lets
the slow leg's enable                  the slow leg open without waiting for
                                       the fast leg. On a switch to 12.5G the
                                       fast leg's enable falls within 2.5
                                       rx_fast periods of ``rate_sel``, while
                                       the slow leg's synchronizer takes at
                                       least 1.5 rx_slow periods, so the wait
                                       never decides, and the slow leg only
                                       opens up to two rx_slow cycles sooner.
                                       A copy of the RTL with this fault
                                       passed all twelve runs with the
                                       probes, with no overlap of the legs
                                       and the same switch times.
=====================================  ========================================

With ``--only coverage`` the runs of this bench reach 99.8% of the top's
lines (519 of 520) and 99.1% of its branches (221 of 223), against 98.8%
and 97.7% before the checks of S2 to S6, and 100% of both at the slice. The
one line left is the empty default of the staging case in ``eq_ahb``, which
no write reaches, because a write of word 3 is an rx access. The other
branch left is the stall of a staged write for a second cycle. The staged
writes behind a caught commit reached it at 12.5G (waits of 2, 1 and 1 for
the writes 2 to 4 hclk cycles after ``rx_rst_n`` rose) until the
back-to-back chains moved the phase of hclk against rx_slow at that point of
the run. They now wait 1 cycle for the writes 3 and 4 cycles after it at
12.5G and for the write 2 cycles after it at 25G, which the check accepts.

Gate-level simulations
----------------------

Three scripts simulate the netlists of the flow in Icarus Verilog, each run
from the project root. A script exits with 0 when every check passes, 1 on a
miss and 2 when it cannot run. A missing netlist, report or tool, a report
line that does not parse, a compile error, a bench that stops early and a
time-out all give 2. The work files go to ``build/sim/<level>/<script>``.

The cell models are made at run time in ``build/sim/cells`` from the
platform's RVT models, renamed for LVT and SLVT, with a 1 ps precision. Every
flop and latch output has 10 ps, so that clock buffers without delay cannot
race the data. The SRAMs use ``sim/fakeram_256x128.v``. A run of
``manama_eq`` reads the slice netlist as well, ``build/eq_slice/final.v``
unless another is given.

=========================================  ==============================  ======================
command                                    netlist                         run time, slice / top
=========================================  ==============================  ======================
``scripts/scan_shift.py LEVEL``            ``final.v`` or ``--netlist``    1 min / 7 min
``scripts/reset_sim.py LEVEL``             ``final.v``, ``synth.v`` with   20 s / 1 min
                                           ``--synth``
``scripts/rate_switch.py --corner SS|FF``  written from ``final.odb``      1.5 min / 4 min
=========================================  ==============================  ======================

Scan shift
~~~~~~~~~~

The chain lengths come from ``reports/scan_chains.txt`` of the level. The
script traces each chain in the netlist from its ``scan_in`` through
buffers, inverters, lockup latches and the gate on ``scan_en``, and at the
top through the slice, to the scan output that it reaches.

The bench holds ``test_mode`` high and runs ``scan_clk`` at 10 ns. Inputs
change at the falling edge and outputs are sampled 1 ns before the rising
edge, with every other input tied low. Eight cycles with ``scan_en`` low and
the clock stopped come first, then ``scan_en`` is high for the longest chain
plus 96 cycles, then eight capture cycles follow with ``scan_en`` low. The
first 96 bits on each ``scan_in`` are pseudo-random and the rest are 0,
because only those bits come out within the run. The quiet tail, and the
stopped clock at the start, keep captured values from shifting through the
chains, which keeps the run short.

========================  ==================================================
check                     rule
========================  ==================================================
chain end                 each chain ends at the ``scan_out`` of its index
length                    the traced scan flops equal the reported length,
                          and at the top the slice's part equals the
                          slice's report
lockup latches            the traced count equals the report's ``lockups``
coverage                  every scan flop of the level is on a chain
output low                ``scan_out`` is 0 in all 16 cycles with ``scan_en``
                          low
shift                     each ``scan_out`` repeats its input bits after
                          exactly the reported length (the top segment plus
                          the slice chain at the top), inverted when the
                          chain holds an odd number of flops
========================  ==================================================

Reset
~~~~~

The clocks run as in func_25g. rx_fast has a period of 964.5 ps with its
edges at multiples of half a period from time zero, rx_slow rises with every
other rising edge of rx_fast, and hclk runs at 2.5 ns from 0.371 ns.
``test_mode``, ``scan_en`` and ``rate_sel`` are 0, and every register starts
unknown. ``rx_rst_n`` and ``hresetn`` are low for 64 rx_fast cycles.
``rx_rst_n`` rises 0.1 ns after a falling edge of rx_fast and ``hresetn``
0.1 ns after the next falling edge of hclk. Every other input is X while the
resets are low and 0 afterwards, so that a register that the reset misses is
still unknown at the release.

The control outputs are sampled at each falling edge of their clock. None
may be X or Z in the 64 rx_fast cycles after the release. For each output
the script prints the cycle from which it stays known. Data outputs are not
checked.

=========  =========================================  =========
level      control outputs                            clock
=========  =========================================  =========
eq_slice   ``rate_ack``, ``soft_valid``,              rx_fast
           ``grad_valid``, ``scan_out[1:0]``
manama_eq  ``ahb_hreadyout``, ``ahb_hresp``,          hclk
           ``ahb_irq``
manama_eq  ``ldpc_valid``, ``scan_out[7:0]``          rx_fast
=========  =========================================  =========

Rate switch
~~~~~~~~~~~

This is the routed-netlist simulation of R15. openroad writes the netlist
and an SDF of each level from its database, with the Liberty of the corner
for the three thresholds, inputs driven by BUFx4 and outputs loaded with
4 fF as in the mission constraints. The parasitics come from ``final.spef``,
else from extraction with the platform's rules, else from a placement
estimate when a database without routing is given with ``--odb``. By
default the whole top runs, with the slice's SDF in each of the four slices.
``--level eq_slice`` runs one slice with its own SDF.

Icarus finds each SDF cell by a linear search of its scope, ignores COND and
cannot annotate interconnect on these netlists. The script therefore
annotates only the clock mux and its fan-in: the mux gates, the enable flops
and synchronizers, the clock buffers from the ports, and at the top the RATE
register. Conditional arcs become one arc with the largest delays. Each wire
delay, the larger of rise and fall, is added to the arcs from the pin that it
drives. The delays are written in ns, because Icarus ignores the SDF
TIMESCALE. Flat instance names are made plain in both files (for example
``u_clock_mux_u_test_mux``).

After 64 rx_fast cycles of reset and 32 cycles at 25G the rate changes to
12.5G. At the top the bench writes 1 to ``RATE``, driving the bus 0.3 ns
after the rising edge of hclk. At the slice ``rate_sel`` rises 241 ps after
a falling edge of rx_fast, in the middle of the low phase. After 100 rx_slow
cycles the rate changes back and the run ends 100 rx_slow cycles later. A
switch starts when ``rate_sel`` changes at the slice pin (``u_slice_0`` at
the top).

================  ==========================================================
check             rule
================  ==========================================================
phase             from 16 rx_fast cycles after the reset to the end, every
                  high and low phase at each mux output (``u_test_mux/Y``)
                  is at least 450 ps, and the output is never X or Z
switch time       within 64 rx_slow cycles of the change, the output runs
                  at the new period (within 10 ps, for at least 8 periods
                  to the end of the window) and ``rate_ack`` has its new
                  value
================  ==========================================================

``rate_ack`` is the slice port, and the enable at ``u_slow_and/B`` for the
top's own mux. The script prints a row for each corner, mux and direction
with the shortest high and low phase and the number of rx_slow cycles the
switch took.

Results on the routed slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both chains of 1,647 flops shift with no wrong bit, and no control output is
unknown after the reset (``rate_ack`` from cycle 4, ``soft_valid`` and
``grad_valid`` from cycle 9).

======  ==============  ===============  ==============  ==================
corner  shortest high   shortest low     25G to 12.5G    12.5G to 25G
======  ==============  ===============  ==============  ==================
SS      499 ps          465 ps           3.7 cycles      3.2 cycles
FF      490 ps          474 ps           3.7 cycles      3.2 cycles
======  ==============  ===============  ==============  ==================

Failures shown
~~~~~~~~~~~~~~

Each script was shown to fail on a copy of a routed slice input.

=====================================================  ==============================================
bad input                                              result
=====================================================  ==============================================
``final.v`` with the ``SI`` of one flop tied low       chain 1 ends after 493 flops, 1647 of 3294
                                                       flops on chains, 37 wrong bits at
                                                       ``scan_out[1]``
``final.v`` with the ``SE`` of one flop tied low       trace passes, all 96 bits of chain 1 wrong
``final.v`` with the ``D`` of the first ``rx_rst_n``   ``soft_valid`` unknown for 5 cycles and
synchronizer flop unconnected                          ``grad_valid`` for 2 after the release
``final.odb`` with ``u_clock_mux/en_fast_reg``         a 93 ps high phase when leaving 25G and
replaced by a rising-edge flop                         418 ps on the return, at SS
``--min-phase 500`` on the unchanged slice             both directions miss with a 465 ps low phase
=====================================================  ==============================================

Limits of the gate-level runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Icarus has no timing checks, so setup and hold at the mux flops are not
  checked. It applies path delays inertially, so a pulse shorter than a
  cell's delay ends at that cell.
* Outside the clock mux fan-in the netlist has no delay but the 10 ps of the
  registers. At the top the wire from the top's clock buffers into a slice
  pin has no delay, and taking the larger wire delay for both edges hides
  the few picoseconds by which rise and fall differ on a wire.
* The reset run drives no traffic and the scan run checks shift alone, not
  capture.

Limits
------

* The 450 ps minimum phase of the clock mux output during a switch cannot
  be seen at the ports and is not checked here.
* Verilator is a two-state simulator, so the X check has no effect in it.
* In the test_mode run the AHB master waits two cycles after ``hresetn``
  rises, as in the other runs, so the test-mode timing of ``hresetn`` is
  not probed. ``scan_out`` is checked only with ``scan_en`` at 0.
* The rows written by the generated runs have zeros in the reserved bits,
  so the bench does not depend on whether the store keeps them.
* A one-cycle rx reset that the hclk synchronizer misses, and that ends
  before the request reaches the rx domain, leaves an rx access with OKAY
  and performed (in the 25G run, pulses 3 and 4 rx cycles after the address
  phase). Such a pulse is shorter than the specification's minimum (section
  Resets), and the interface description gives this outcome (section
  "Accesses that need the rx domain"). The bench accepts OKAY there when the
  data are right.
* The back-to-back chains accept OKAY with the right data or write for an
  access that waited while the rx domain entered reset, as above. They
  accept ERROR up to three rx and three hclk cycles after ``rx_rst_n``
  rises, because the bench cannot see within a chain when ``STATUS[8]``
  clears.
* A write whose address phase is in the cycle in which ``hresetn`` falls
  takes effect and ends OKAY (specification, section Resets). The bench
  does not check this case.
* The TRAIN_CFG and PRBS_SEED writes of the reset_h runs are made while
  traffic runs, which the protocol leaves undefined for the rx outputs. The
  traffic has no training, so the writes cannot change the outputs.
* A staged write while ``STATUS[8]`` is set does not wait for a commit that
  the reset caught, although ``STATUS[9]`` shows that request in flight, as
  the interface description states. The bench checks the wait only after
  the reset has ended, and does not check the case inside the reset.
* A preamble that does not start at symbol 0 of its first word is outside
  the protocol. The training run reports what the design does with one, and
  checks only that the case holds it.
* The probes run on RTL alone. The gate-level runs of the sign-off tool and
  of the project's scripts do not build them.

Coefficient hold
----------------

The checks below belong to release 1.2 and stand in the change's patch
(``eco/hold/change.patch``), which ``eco/eco.py hold`` applies to a copy
of the project (``make eco`` at commit 6398e19). ``tb/`` and
``tests/cases/`` of the project hold release 1.0's checks with the refresh
case and the back-to-back rx accesses added, and the patch applies to them
as they stand. In the patched copy the store
case's write of ``TRAIN_CFG`` with its unused bits set leaves bit 28 clear
(0xEFF00140), and
no other vector file changed. The generated runs of the patched bench take a
burst's set at its announcement (the shadow read), not at its first word,
and their bursts may be announced with a preamble.

The checks of ``TRAIN_CFG.hold`` (bit 28, specification, section Coefficient
hold) are made in the existing runs, and no run was added. The training,
store, sequence and reset_rx runs go on with generated traffic after the last
line of their vectors, as the test_mode run does, and ``EVENTS`` is cleared
first because the bench does not follow the counts of the vectors. The
reset_h and rate_switch runs take the checks into their own sequences.

A held burst is equalized with its loaded set for its whole length, so the
bench kernel predicts it as it predicts a burst with a preamble of 0, and
every cycle of a held burst is compared. The reference of the generated runs
now takes the shadow set of an announcement from the row as the bench last
committed it before the announcement, so that a commit after the shadow read
reaches only later bursts. Unless a row says otherwise, the hold is set with
``TRAIN_CFG`` = 0x10000140 (target 320, every mu at 0), so that a burst that
trained would move its set within a few words, and each held burst is
announced with a preamble of 24 words inside the 30-word bursts of the
generated pattern.

The training run drives the late preamble of its vectors again (ONU 42, a
150-word preamble five symbols late, see the reference model, section Late
preamble). The stim lines of that burst, and the line before it, are replayed
after an announcement 21 cycles ahead, with the vectors' ``SOFT_CFG``,
``PRBS_SEED`` and ``TRAIN_CFG`` and with the row that the vectors read back
before the burst committed again. A replay that trains therefore writes back
exactly the row that the vectors read after it. The bench kernel cannot
predict a burst that trains, so those replays are judged by their rows alone.

===============================  ============  ==========================================  ==========================================  ========================
check                            run           drives                                      expects                                     "Where requests meet"
===============================  ============  ==========================================  ==========================================  ========================
late preamble with the hold      training      the late preamble with the hold set         every word equal to the kernel with the     preamble words of a held
(S2)                                                                                       row, ``EVENTS[9]`` low in preamble word     burst; ``EVENTS[9]``
                                                                                           20, the row unchanged (main cursor 20)      during a held burst
burst after the hold is cleared  training      the same burst after a ``TRAIN_CFG`` write  ``EVENTS[9]`` high in preamble word 20,     none (hold set and
                                               that clears the hold between bursts         the row written back as in the vectors      cleared between bursts)
                                                                                           (main cursor 18)
hold set while a burst trains    training      the same burst, hold clear at its first     ``EVENTS[9]`` high after the write, the     ``TRAIN_CFG`` write that
                                               word and set by a write done in preamble    row of the vectors, ``TRAIN_CFG`` read      changes the hold while
                                               word 57                                     back with the hold                          traffic runs
hold cleared in a held burst     training      the same burst, held at its first word,     ``EVENTS[9]`` low after the write, every    ``TRAIN_CFG`` write that
                                               hold cleared by a write done in preamble    word equal to the kernel, the row           changes the hold while
                                               word 57                                     unchanged                                   traffic runs
AHB commit to the row of a held  store         ONU 310 loaded by a held burst, words 0 to  the row reads the commit after the burst,   AHB commit to the row of
burst                                          2 of another row staged before it, word 3   and the next announced burst of the ONU     a held burst
                                               written from burst word 2 (done in word     is equalized with it
                                               26 of 30)
announcement for the ONU of a    sequence      a held burst of ONU 330 with a commit done  the next burst equalized with the first     announcement for the ONU
held burst                                     in burst word 21, a same-ONU announcement   commit (no refresh), the burst after with   of a held burst
                                               in word 24 and a commit of a new word 0     the second, the row reads the second
                                               after it (done in word 52, in the next
                                               burst)
rx reset during a held burst     reset_rx,     ``rx_rst_n`` low in words 20 to 22 of a     outputs as after any rx reset,              rx reset during a held
                                 both rates    held burst of ONU 340                       ``TRAIN_CFG`` read back with the hold, the  burst
                                                                                           next burst of the ONU held (``EVENTS[9]``
                                                                                           low, row unchanged)
hold through rate switches       rate_switch   hold set before the switch to 12.5G,        ``TRAIN_CFG`` read back with the hold       RATE switch with the hold
                                               a held burst after each switch (ONUs 301    after each switch, ``EVENTS[9]`` low, rows  set
                                               and 302)                                    unchanged
power-up reset at 12.5G          rate_switch   the power-up reset with the hold set        ``TRAIN_CFG`` reads 0                       none (power-up reset)
hold through hresetn alone       reset_h,      with traffic stopped, the hold set and      ``TRAIN_CFG`` read back as written before   none (read back)
                                 both rates    then cleared, ``hresetn`` low for five      and after each ``hresetn``
                                               cycles after each write
===============================  ============  ==========================================  ==========================================  ========================

Each check was shown to fail on a copy of the RTL with one fault, built with a
copy of the bench whose failure limit was raised, so that every check after
the first failure still ran. The other checks of each run passed.

===========================================================  ===============================================================
fault                                                        checks that failed
===========================================================  ===============================================================
the hold has no effect (``train_start = start``)             late preamble with the hold (the row written back with main
                                                             cursor 18, as in case S2, ``EVENTS[9]`` high, outputs wrong
                                                             from word 10), hold cleared in a held burst, AHB commit to the
                                                             row of a held burst, announcement for the ONU of a held burst,
                                                             rx reset during a held burst (both rates), hold through rate
                                                             switches
``TRAIN_CFG[28]`` read back as 0                             every check that reads ``TRAIN_CFG`` back: late preamble with
                                                             the hold, hold set while a burst trains, AHB commit, the
                                                             announcement, rx reset (both rates), rate switches, hresetn
                                                             alone (both rates)
the hold cleared by the rx reset                             rx reset during a held burst (both rates): read back 0, the next
                                                             burst trained and wrote its row back
the hold cleared by ``hresetn`` alone                        hold through hresetn alone (both rates)
the hold without its power-up reset                          power-up reset at 12.5G: ``TRAIN_CFG`` read 0x10000000
a write of the hold ORed into it, so it is never cleared     burst after the hold is cleared (no training, row kept), hold
                                                             through hresetn alone (both rates)
the hold stops the training words of a burst in training     hold set while a burst trains: coefficient 2 written back as -4
(``launch`` gated by it)                                     in place of -3
the hold gates only the training words, the burst still      late preamble with the hold and the held bursts of the reset_rx
freezes and writes back                                      and rate_switch runs (``EVENTS[9]`` high), AHB commit (the
                                                             loaded set written over the commit), announcement for the ONU
                                                             of a held burst (the next burst equalized with the refreshed
                                                             set from its first word on), both mid-preamble writes
===========================================================  ===============================================================

Limits
~~~~~~

* The mid-preamble ``TRAIN_CFG`` writes are made while traffic runs, which
  the interface description puts outside the protocol although it states
  the outcome. The writes keep the target and every mu and change the hold
  alone, and the bench checks the stated outcome.
* In the sequence run at 25G the first commit ends three cycles before the
  same-ONU announcement. The check requires that order and fails when it is
  not met.
* The replays that train are not compared with the bench kernel. Their rows
  are compared bit for bit with the rows of the vectors.

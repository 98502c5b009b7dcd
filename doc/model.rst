Manama-EQ reference model
=========================

The reference model predicts what ``manama_eq`` drives on ``ldpc_soft`` and
``ldpc_valid`` in every rx cycle, and how it answers each AHB operation. It is
written in Python with plain integers from the Manama-EQ specification and
the Manama-EQ interface description alone, so every product, sum and shift
is exact. The behaviour is defined in cycles of the selected rx clock, so one
model serves both rates. ``LINEAR_TAPS`` is a parameter from 3 to 7, and
every width follows the specification, section Sizing.

The generator ``model/gen_cases.py`` builds the stimulus of each case, runs
the model and writes the vector folders under ``tests/cases/taps<L>``. The
bench replays a folder and compares the ports with the expected values.

Structure
---------

==============  ================================================================
part            contents
==============  ================================================================
``Sizing``      widths and coefficient indices derived from LINEAR_TAPS, row
                packing
datapath        sample stream with ``p(m)`` and the absolute values,
                regressors, y and the slicer
training loop   error sign, gradient sums of each slice and of the four,
                accumulator update
sequencer       acceptance, first word, burst end, announcements, freeze,
                shadow refresh and load
store           512 rows with one access a cycle, the write-back ahead of the
                shadow read ahead of AHB
registers       EVENTS, TRAIN_CFG, SOFT_CFG, PRBS_SEED, ID, row staging and the
                word 0 snapshot
==============  ================================================================

Each rule that a test may want to break is a small method of ``Model`` (for
example ``update``, ``soft`` or ``refresh_shadow``). A test replaces it in a
subclass and leaves the model itself unchanged.

Cycle conventions
-----------------

Cycle *t* is a port cycle, counted from the first line of ``stim.hex``. The
model evaluates each cycle in this order, and what it changes in cycle *t* is
seen from cycle *t* + 1.

#. Word *t* - 3, if valid, is equalized with the accumulators of cycle *t*.
#. AHB operations that land in cycle *t* take effect.
#. The burst end, the first word and the announcement of cycle *t* are
   recognized.
#. The gradient of word *t* - 12 updates the accumulators if it is still
   allowed.
#. The freeze is made and queues the write-back.
#. The shadow set becomes active for a first word in cycle *t* - 2.
#. The store serves one access.
#. The control state is cleared if ``rx_rst_n`` was low in cycle *t* - 2.

The figures of the specification follow from this order.

======================================  =============================================
event                                   cycle
======================================  =============================================
word *c* on ``adc_sample``              *c*
accumulators used for word *c*          *c* + 3
update from preamble word *c*           end of *c* + 12
soft values of word *c* at the port     *c* + 10
normal freeze                           end of *f* + *P* + 11
early freeze                            end of *e*, when *e* <= *f* + *P* + 10
shadow set of a first word *f* active   *f* + 3
first accepted cycle after a reset      *r* + 2, with ``rx_rst_n`` rising in *r*
ports zero during a reset               from *q* + 3, with ``rx_rst_n`` low in *q*
======================================  =============================================

A word in cycle *c* reaches the port when ``adc_burst`` was high in *c* and
``rx_rst_n`` was high in every cycle from *c* - 2 to *c* + 7. In every other
cycle the model expects ``ldpc_valid`` low and ``ldpc_soft`` zero. The first
three cycles of a stream, before the first reset has acted, are not checked.

Timing left open
----------------

The specification fixes the ports but not how long an AHB access takes to
reach the rx domain, how soon the shadow read follows its announcement, or
how soon the write-back follows the freeze. The model takes these from a
``Timing`` record, and the generator rejects a case whose vectors change
anywhere over the ranges below.

=========================  ======  =========================================
quantity                   model   range checked, in rx cycles
=========================  ======  =========================================
rx access lands            1       1 to 30 after the operation starts
rx access completes        2       2 to 48 after the operation starts
hclk access completes      1       1 to 16 after the operation starts
shadow read                1       1 to 4 after the announcement
write-back                 1       1 to 4 after the freeze
=========================  ======  =========================================

An operation starts once the rx cycle count has reached its ``at_cycle`` and
the previous operation has completed, as in the bench. The generator places
each operation so that nothing depends on it for at least 60 rx cycles after
its latest landing.

Vector format
-------------

A case folder holds four files of hex lines, most significant bit first.

============  ================================================================
file          contents of one line
============  ================================================================
length.hex    the number N of rx cycles (one line)
stim.hex      42 digits, ``{rx_rst_n, adc_burst, mac_burst_start,
              mac_onu_id[8:0], mac_preamble_len[11:0], adc_sample[143:0]}``
              driven during cycle *i*
expect.hex    31 digits, ``{2'b00, check, ldpc_valid, ldpc_soft[119:0]}``
              sampled just before the edge that ends cycle *i*, compared
              when check is 1
ahb.hex       40 digits, ``{at_cycle[31:0], kind[15:0], addr[15:0],
              data[31:0], expect[31:0], mask[31:0]}``
============  ================================================================

====  ==============================================================
kind  operation
====  ==============================================================
0     end of the list
1     write, OKAY expected
2     read, OKAY and ``(rdata & mask) == (expect & mask)`` expected
3     read, not compared
4     write, ERROR expected
5     read, ERROR expected
====  ==============================================================

Every stream starts with ``rx_rst_n`` low for 12 cycles. The configuration
writes come first in ``ahb.hex``, at cycle 60, and traffic starts at least 100
cycles after their latest completion. The training and pipeline cases write
the configuration again between bursts, with the same margins and no traffic
running. Every row that a burst loads is
committed over AHB beforehand, because the macros power up with unknown
contents. A 12.5G run replays the same files on rx_slow cycles.

Cases
-----

The committed cases are for LINEAR_TAPS = 3. For 6 and 7 taps the
generator scales coefficients, target and shift down with the coefficient
width, so the same stimulus keeps the soft values in range, and it makes the
accumulator-limit bursts of the pipeline case longer by the same factor.

==========  ======  ==========  ================================================
case        cycles  operations  content
==========  ======  ==========  ================================================
workload    2653    28          Five announced bursts of ONUs 7, 200, 300, 511
                                and 7 again, with preambles of 32 to 64 words
                                and payloads of 250 to 300 words. Bursts are
                                one idle word apart, and each announcement
                                comes 20 cycles after the previous first word.
training    6295    89          A 400-word preamble on
                                x = round(16 d(n) + 3 d(n-1) + noise), starting
                                from a set with only the main cursor at 1,
                                followed by 160 payload words. EVENTS is read
                                during training and the row after the
                                write-back. Five bursts with small steps
                                follow, each from its own row, and last a
                                preamble five symbols late (see below).
store       3054    83          Row 300 is committed with 0x555... and then
                                0xAAA... and read back. ONU 5 gets commits
                                before its announcement, between its shadow
                                read and first word, and during training, each
                                read back. Word 0 is read before the
                                write-back and words 1 to 3 after it. ONU 5 is
                                then reloaded after another ONU's burst, and
                                a last commit follows. A set of all ones
                                (every coefficient -1) and a set of zeros are
                                loaded with a preamble of 0 and equalize 24
                                and 16 words.
sequence    4746    66          ONU 100 runs twice back to back, announced
                                during its own training. Two unannounced
                                bursts follow. ONU 101 is replaced by ONU 356
                                before the first word, and EVENTS is read and
                                cleared. ONU 17 ends after 70 words of a
                                100-word preamble, and ONU 400, announced
                                early, starts one word later. Last, ONUs 140
                                and 141 train 15 times with a same-ONU
                                announcement near the freeze (see below).
pipeline    2388    54          With the main cursor at 1 and shift 2, y
                                equals the sample, so y = -4, -1, 0 and +1
                                give soft values -1, -1, 0 and 0. A sample
                                sweep, a one-word burst and saturation with the
                                main cursor at 4 follow. A 16-word preamble
                                burst of 40 words is followed by exactly 40
                                idle cycles and a burst that loads the
                                written-back row. Four bursts then drive every
                                accumulator into both limits (see below).
reset_rx    2454    35          A one-cycle pulse, shorter than the minimum of
                                the specification (section Resets), in
                                mid-payload with the burst running on, a
                                three-cycle pulse in mid-preamble with another
                                announcement pending, a 200-cycle reset during
                                which an rx write and read end with ERROR, an
                                announcement and a burst in the first accepted
                                cycle, and a first word in the cycle after the
                                first accepted one.
refresh     1580    37          ONU 70 is announced with a 20-word preamble
                                and ends after 22 words, so it freezes at once.
                                Its next burst, announced in the cycle after
                                the first word, starts one idle cycle after
                                the end, and ONU 71 is announced in that first
                                word. The second burst has a 4-word preamble.
                                ONUs 72 and 73 repeat this with a second burst
                                of preamble 0. ``EVENTS`` and the rows are read
                                after each.
==========  ======  ==========  ================================================

The first burst of the training case gives the convergence figures below.
The model test requires the final figure to be below a tenth of the first at
3 and 5 taps. The channel holds that from 3 to 6 taps. At 7 taps the
coefficient width of 10 bits leaves 7.5 against 64.2 (0.117), which is not
required.

==========  ============================  ==============================
taps        first preamble word, mean     last 40 preamble words, mean
            \|e\|                         \|e\|
==========  ============================  ==============================
3           304.2                         14.1
4           304.2                         11.3
5           304.2                         12.0
6           144.2                         8.5
==========  ============================  ==============================

Small steps
~~~~~~~~~~~

With ``mu_group`` and ``mu_abs`` at 15 a grouped or absolute-value
coefficient never moves, so a wrong regressor bit in its gradient path
cannot show. The training case therefore trains five more ONUs on
x = round(14 d(n) + 5 d(n-1) + 3 d(n+1) + curve + noise), each from a set
far from the optimum (main cursor 40, other linear taps 20 to 40, grouped
terms 2 and -2, absolute-value terms 40 and -40), and reads each
written-back row.

=====  =================================  ========
ONU    mu_linear, mu_group, mu_abs        preamble
=====  =================================  ========
60     0, 4, 0                            400
188    1, 0, 2                            150
260    2, 1, 3                            150
388    3, 2, 4                            150
460    4, 3, 1                            150
=====  =================================  ========

Every class runs with each mu from 0 to 4, and every coefficient takes at
least two values during each of these bursts. The grouped terms swing by
tens of steps, because their regressors are up to 3,072 in magnitude, so the
loop is noisy and a small change anywhere in the gradient path soon changes
the soft values.

Accumulator limits
~~~~~~~~~~~~~~~~~~

The pipeline case loads four sets with coefficients at the limits of the
coefficient width and runs mu = 0 for every class with preambles of 24 to 76
words. Because the terms are large against the target, the error sign is set
by one class and holds for many words. Samples of one sign (24 to 31, or -32
to -24) let the linear and grouped terms dominate. The repeating samples 31,
4, -31 give ``p(m) = 4 x(m)``, so the absolute-value terms dominate instead.

=====  ==================================  ===============================
ONU    linear, grouped, absolute value     samples, in words
=====  ==================================  ===============================
21     top, top, bottom                    negative 12, positive 12
22     bottom, bottom, top                 negative 12, positive 16
23     0, top, bottom                      repeating 48, positive 12,
                                           repeating 16
24     0, bottom, top                      repeating 12, negative 12,
                                           repeating 16
=====  ==================================  ===============================

Over the four bursts every accumulator is driven past 2^23 - 1 and below
-2^23, and every coefficient later leaves each limit by at least one step.
Each row is read back.

Late preamble
~~~~~~~~~~~~~

The specification puts the first symbol of a preamble at symbol 0 of its
first word, and so does the model. The training case ends with ONU 42, whose
row the first burst trained, on its channel again. A burst with every mu at
15 and a 40-word preamble comes first, then a 150-word preamble whose PRBS
starts five symbols into the first word after five random symbols, with
the mu of the first burst, then another 40-word burst with every mu at 15.
With mu at 15 an update moves an accumulator by a few units, far below one
coefficient step, so the first and last bursts equalize with the row as it
stands and write it back unchanged. The late preamble moves the main cursor
from 20 to 18 at 3 taps, and each row is read back.

Announcements around the freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequence case ends with 15 trainings of a 40-word preamble, with mu of
0 for the linear and grouped classes so that every training moves the set,
and with the channel alternating between two. Each is followed by a
same-ONU announcement with a preamble of 0 and a 16-word burst that
equalizes with the set in use. ONU 140 runs past its preamble, and its
announcement comes 6 cycles before to 1 cycle after the freeze. ONU 141
ends after 24 words, and its announcement comes 5 cycles before to 1 cycle
after the burst end, which is its freeze. In the design the shadow read of
the announcement is then queued, granted, in flight or returning when the
refresh is made. Both rows are read back at the end.

Checks
------

The generator writes no folder unless the following hold for the case.

* The model reports no warning. Warnings cover an announcement less than 16
  cycles before its first word, a set loaded from a row never written, a
  configuration write while traffic runs, a target above 0x7FFF, an rx reset
  with a store access outstanding and a valid word in the last 12 cycles.
* The vectors are the same over the timing ranges above.
* Each read returns the value the case intends, where it names one, and each
  trained row differs from the row it started from.
* In each small-step burst every coefficient takes at least two values.
* In the pipeline case every accumulator is clamped at both limits and
  every coefficient leaves both (checked by a probe of the update).
* The gap after the 16-word preamble burst is exactly 40 cycles.
* Each burst after a same-ONU announcement near a freeze equalizes with the
  frozen set, which differs from the set that its ONU trained from.
* Each model with one rule broken that the case lists gives different
  vectors.

==========  ===================================================================
case        broken rules it must expose
==========  ===================================================================
workload    update sign, rounding slicer, latency of 9, freeze at the word count
training    update sign, bit 5 of the loaded fraction set, and 13 faults of
            the gradient path of one slice: a bit of an absolute-value pair
            sum inverted or stuck, a bit of a negated pair inverted, a bit of
            a delayed sample stuck (linear and absolute-value regressors, or
            linear only), a bit of ``p(m)`` inverted or stuck
store       write ORed into the row, reads of words 1 to 3 from the live row,
            shadow read 80 cycles after the announcement, freeze at the word
            count, and one loaded coefficient bit stuck at 0 or at 1 for
            every coefficient and every third bit
sequence    no same-ONU refresh, gradients kept after an early freeze, first
            announcement kept, unannounced burst trained with the last
            announcement, unannounced bursts not counted, a shadow read that
            a refresh leaves queued and that lands before the write-back
pipeline    rounding slicer, latency of 9, freeze at the word count, and for
            every coefficient: no clamp at the top, no clamp at the bottom, a
            clamp to the top on any decrease near it, a clamp to the bottom on
            any increase near it
reset_rx    sets kept over a reset, pending announcement kept over a reset,
            first word without an accepted low cycle before it, burst ended by
            a reset
refresh     no same-ONU refresh, a refresh lost when the cycle after the
            freeze is a first word that brings a new announcement
==========  ===================================================================

The faults of the training loop stand for single gates or register bits. The
accumulator faults follow the adder of the engine, which adds a step to the
low bits of the accumulator and moves the high bits by the carry, so
``accumulate`` in the generator is checked against ``sat24(acc - step)`` by a
model test first. The listed faults are a sample that the vectors catch at
every tap count. Of 200 random single-bit faults of the gradient path at 3
taps the training case catches 190. Two of the others cannot change any
value (bit 6 of a negated negative pair stuck at 1). The other eight change
a regressor by at most 8, in bits 0 to 3 of ``p(m)`` (whose values reach
3,072) or in bits 0 and 1 of a pair sum or a sample. Every loaded
coefficient bit stuck at 0 or 1, for all 8 coefficients and 12 bits, is
caught by the store case.

``model/test_model.py`` tests the model itself with pytest in about ten
seconds. It compares y and the gradient sums with a direct evaluation of the
kernel formula at 3, 5, 6 and 7 taps, and it covers the sizing table, the
slicer floor at the pipeline values, the PRBS15, the 10-cycle latency, a
reset pulse, the convergence figures at 3 and 5 taps, the update sign, the
update timing with the normal freeze, the early freeze with the next ONU's
set untouched, the accumulator adder, the accumulator limits, the 40-cycle
gap, the moving coefficients of the small-step bursts and the refreshed set
that the first word after an early freeze takes. Tests run each new
check against a bad input and pass only if the check fails: the update sign
flipped, a latency of 9, a case without limits, a gap of 41 cycles, the
frozen classes of the first training burst, a refresh lost to that first
word, and seven wrong models that the new vectors must expose.

The model also rechecks committed folders. The command
``python3 model/manama_eq_model.py tests/cases/taps3/*/`` reruns each case and
exits with 1 on any difference from ``expect.hex`` or ``ahb.hex``.

Readings of the specification
-----------------------------

Where the specification is silent the model takes the simplest reading, and
the cases are built so that the other readings give the same vectors, except
where noted.

* A first word needs an accepted cycle with ``adc_burst`` low before it. The
  cycle before the first accepted cycle *r* + 2 is never accepted, so a word
  in *r* + 2 is valid but never a first word, and the earliest first word is
  in *r* + 3. The reset_rx case checks both.
* A cycle that is not accepted never ends a burst, so an rx reset alone makes
  no freeze and no write-back. The cases keep ``adc_burst`` high through every
  reset inside a burst, and reset_rx reads back the untouched row. A design
  that ends the burst at the reset fails that read.
* For ``rx_rst_n`` low in cycle *q*, the words that reach the port in *q* + 1
  and *q* + 2 are still delivered.
* ``TRAIN_CFG.target`` is unsigned. The cases keep it below 0x8000.
* A write to EVENTS clears its bits 8 to 0 whatever the data. The cases write
  0x1FF.
* The staged row words are shared by all rows and kept after a commit. The
  cases always write words 0 to 3 of one row in that order.
* ``EVENTS[9]`` is high from the first word of an announced burst with a
  preamble until its freeze. The cases read it only in mid-preamble.

Not covered
-----------

RATE, STATUS, IRQ, ``ahb_irq``, ``hresetn``, the rate switch, scan and the
hclk-level timing of AHB transfers are not modelled. The cases never read
RATE or STATUS, whose values differ between the two rates.

Coefficient hold
----------------

Release 1.2's model, in the change's patch (``eco/hold/change.patch``),
keeps ``TRAIN_CFG.hold`` in ``Config.hold``: it is written from bit 28, read
back there, and cleared only by the power-up reset. The method
``trained_preamble`` gives the preamble length that an announced burst
trains on, which is 0 while the hold is set, so such a burst loads its
shadow set and makes no update, freeze, write-back or refresh. A model test
of held bursts (a same-ONU announcement and a commit during a held burst, an
rx reset that keeps the hold, and a burst that trains again once it is
cleared) fails on a model that ignores the hold and on one whose rx reset
clears it.


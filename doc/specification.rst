Manama-EQ specification
=======================

Manama-EQ equalizes the upstream bursts of one 50G PON OLT port. Each cycle it
takes one ADC word of 24 samples of 6 bits and returns 24 soft decisions of
5 bits, in 25G mode on ``rx_fast`` (1036.8 MHz) and in 12.5G mode on
``rx_slow`` (518.4 MHz). The block has two levels in ASAP7. The partition
``eq_slice`` equalizes six symbols and is hardened once and placed four times.
The top level ``manama_eq`` holds the sample window, the LMS engine, the burst
sequencer, the coefficient store with two ``fakeram_256x128`` macros, the
AHB-Lite slave and the output register. Ports and registers are listed in
the interface description, and the floorplan and clocking in the
implementation description.

Every rule below holds in both rates. The two modes differ only in the clock
that reaches the registers, so the behaviour is defined in cycles of the
selected rx clock. Cycle numbers count port cycles: a value driven on an
input in cycle *c* is sampled by the first register at the end of cycle *c*,
and a registered output changes at the start of a cycle.

Sizing
------

``LINEAR_TAPS`` (L) in ``eq_pkg`` sets the size and is allowed from 3 to 7.
All widths follow from it.

========================  ==============================  =================
quantity                  rule                            value at L = 3
========================  ==============================  =================
pre-cursor taps           (L - 1) / 2                     1
post-cursor taps          L / 2                           1
coefficients per ONU      L + 5                           8
coefficient width         min(12, floor(128 / (L + 5)))   12
look-back samples         max(3, post-cursor taps)        3
look-ahead samples        max(1, pre-cursor taps)         1
slice window              6 + look-back + look-ahead      10 samples, 60 bits
extended word             24 + look-back + look-ahead     28 samples
equalizer sum y           13 + coefficient width + 1      26 bits, signed
gradient bus of a slice   9 L + 3 x 16 + 2 x 10           95 bits
========================  ==============================  =================

The first synthesis set L to 3, the value that brings the slice nearest its
estimate of 28,000 cells (see the synthesis sweep in runs/).

An even tap count puts the extra tap on the post-cursor side.

Samples and kernel
------------------

Samples are 6-bit two's complement, x in [-32, 31]. Symbol 0 of a word is the
earliest, so sample *s* of the stream is symbol ``s mod 24`` of word
``floor(s / 24)``. For output symbol *n* the equalizer forms

.. code-block:: text

   y(n) = sum_{k=-PRE..POST} h1(k) x(n-k)
        + sum_{k=-1..1}      h2(k) p(n-k)
        + g0 |x(n) + x(n-1)| + g1 |x(n+1) + x(n-1)|

   p(m) = x(m) (x(m) + x(m-1) + x(m-2))

which is the neighbor-grouped Volterra form with absolute-value terms of *A
Low Complexity Nonlinear Equalizer for IMDD Optical System*, section 1. The
neighbour sum takes 8 bits, ``p(m)`` 13 bits (at most 3,072 in magnitude) and
each absolute value 7 bits (0 to 64). Every product and sum is exact, and y
is held in ``Y_W`` bits without overflow.

Coefficients are signed integers of the coefficient width and are numbered in
one order everywhere (coefficient bus, store row, gradient bus):

=====================  =========================================
index                  term
=====================  =========================================
0 to L-1               h1(k) with k = index - PRE, so index 0 is x(n+PRE)
L, L+1, L+2            h2(-1), h2(0), h2(1), on p(n+1), p(n), p(n-1)
L+3                    g0, on abs(x(n) + x(n-1))
L+4                    g1, on abs(x(n+1) + x(n-1))
=====================  =========================================

Coefficient *i* sits at bits ``[W i + W - 1 : W i]`` of a bus or row, with W
the coefficient width. Row bits above ``(L + 5) W`` are reserved. The term
that a coefficient multiplies is its regressor (the sample, ``p(m)`` or the
absolute value).

Slicer
------

The soft value is ``sat5(floor(y / 2^shift))``, where *shift* is
``SOFT_CFG.shift`` (0 to 31) and ``sat5`` clamps to [-16, 15]. The floor is an
arithmetic right shift, so the sign bit of the soft value equals the sign of
y and is the hard decision (1 for a negative y). A value of y = -1 gives -1 at
every shift, and y = 0 gives 0.

Datapath pipeline
-----------------

Word *c* of the stream is on ``adc_sample`` in cycle *c*. The registers it
passes are:

======  ======  =========  ===============================================
stage   level   loaded at  contents
                end of
======  ======  =========  ===============================================
T1      top     c          ADC word and burst strobe
T2a     top     c + 1      word *c*, while T1 takes word *c* + 1
T2      top     c + 2      extended word: look-back samples of word *c* - 1,
                           word *c*, look-ahead samples of word *c* + 1
S1      slice   c + 3      window (slice port register)
S2      slice   c + 4      neighbour sums, pair sums, absolute values
S3      slice   c + 5      ``p(m)`` and the linear products
S4      slice   c + 6      grouped and absolute-value products
S5      slice   c + 7      carry-save sum of the terms, training symbol
S6      slice   c + 8      y, soft value, error sign (slice port register)
T3      top     c + 9      ``ldpc_soft``, ``ldpc_valid``
======  ======  =========  ===============================================

So the soft values of word *c* are on ``ldpc_soft`` in cycle *c* + 10, the
latency at the ports is 10 cycles, and two of the 12 allowed are spare.
Throughput is one word, 24 symbols, every cycle in both rates.

The window of slice *k* holds stream samples ``24c + 6k - LOOK_BACK`` to
``24c + 6k + 5 + LOOK_AHEAD``, earliest in the low bits. It takes the
neighbouring port words whatever ``adc_burst`` was when they came, so T1, T2a
and T2 load every cycle.

A word is valid when ``adc_burst`` was high in its cycle and the rx domain
accepted it (see Resets). ``ldpc_valid`` in cycle *c* + 10 is the validity of
word *c*, and ``ldpc_soft`` is zero in every cycle in which ``ldpc_valid`` is
low, including the cycles after any reset.

Coefficient sets
----------------

The top keeps the active set in L + 5 accumulators (E4) of 24 bits. The
coefficient of an accumulator is its top W bits, ``acc[23:24-W]``. Word *c*
is equalized with the coefficients that the accumulators hold in cycle
*c* + 3, for every term. Loading a set writes ``{coefficient, zeros}`` into
each accumulator.

Training loop
-------------

During the preamble of an announced burst the top sends each slice the
expected NRZ symbol of each position. A slice forms ``e = y - A d`` at S6,
with d = +1 for a training bit of 1 and -1 for 0, and A the target amplitude
``TRAIN_CFG.target``. The error sign s is -1 when e < 0 and +1 otherwise. For
each coefficient the slice sums ``s phi`` over its six symbols, where phi is
that coefficient's regressor for the symbol. The top adds the four slices'
sums (G) and updates every accumulator in the same cycle:

.. code-block:: text

   acc = sat24(acc - (G >> mu))

where ``>>`` is an arithmetic shift (a floor), ``sat24`` clamps to
[-2^23, 2^23 - 1], and mu is ``TRAIN_CFG.mu_linear``, ``mu_group`` or
``mu_abs`` for the coefficient's class. The minus sign makes the update
descend the error, as in the sign-error form of the adaptation rule of
*Volterra Series ADC Nonlinearity Calibration*, section 2.2.

============  ======  =========  =========================================
loop stage    level   loaded at  contents
                      end of
============  ======  =========  =========================================
E0            slice   c + 8      error sign (S6)
E1            slice   c + 9      gradient sums of six symbols (port register)
E2            top     c + 10     gradient input, one copy a slice
E3            top     c + 11     sum of four slices
E4            top     c + 12     accumulate and saturate
E5            top     c + 3      coefficient broadcast, one copy a slice
E6            slice   c + 4      coefficient input (port register)
============  ======  =========  =========================================

The gradient of word *c* therefore changes the accumulators at the end of
cycle *c* + 12, 12 cycles after the word was captured, and the error reaches
its coefficient in 4 cycles. Word *c* + 10 is the first that sees the update.
Within one burst, counting the first word as word 0 and with *P* preamble
words, word *i* is equalized with the updates of preamble words 0 to
``min(P - 1, i - 10)``. Payload words *P* to *P* + 8 therefore miss some of
the last updates, and word *P* + 9 and every later one see the whole trained
set.

The training symbols come from a PRBS15 (x^15 + x^14 + 1) that restarts from
``PRBS_SEED`` at each first word. Its state steps once for each symbol, in
symbol order, and the training bit of a symbol is the bit that the step
shifts in: for state ``r[14:0]``, the new bit is ``r[14] ^ r[13]`` and the
next state is ``{r[13:0], new bit}``. A preamble starts at symbol 0 of its
first word. Preamble word *i* uses the 24 bits of steps ``24 i + 1`` to
``24 i + 24``.

Bursts
------

The MAC announces a burst with ``mac_burst_start`` high for one cycle, with
``mac_onu_id`` and ``mac_preamble_len`` (in words) valid in that cycle. The
protocol puts the announcement of burst *n* + 1 after the first word of burst
*n* and at least 16 cycles before its own first word, so at most one
announcement is pending.

A first word is a valid word in cycle *q* whose previous cycle *q* - 1 was
accepted (see Resets) with ``adc_burst`` low. So after any rx reset
``adc_burst`` must be seen low before a first word counts, and a burst in
progress when the reset ends starts no training until it falls. A burst ends
with the first cycle *e* after its first word in which ``adc_burst`` is
low.

At a first word *f*:

* With an announcement pending, the burst takes its ONU and preamble length
  and consumes the announcement. Its stored set (the shadow set) becomes the
  active set for word *f*. Preamble words *f* to *f* + *P* - 1 train, unless
  ``TRAIN_CFG.hold`` is set (section Coefficient hold).
* With none pending, the burst is unannounced. It is equalized with the set
  left active, is not trained and is not written back, and
  ``EVENTS.unannounced`` counts it.

A second announcement while one is pending replaces it, and
``EVENTS.replaced`` is set.

Training ends at the freeze. Normally the freeze follows the update of the
last preamble word, at the end of cycle *f* + *P* + 11. If the burst ends
first, in a cycle *e* <= *f* + *P* + 10, the freeze is at once and every
gradient in flight is dropped: no update is made at the end of cycle *e* + 1
or later. In both cases the gradient of word *w* is applied only if *w* is a
preamble word and ``w + 12 <= e`` for the end *e* of its burst. A burst of
*P* + 11 words or more thus trains on its whole preamble. A preamble length
of 0 trains nothing and writes nothing back. Valid words after the freeze,
and the words of unannounced bursts, are equalized but never train.

At the freeze the trained coefficients are written back to the ONU's store
row, with zeros in the reserved bits. A freeze that comes before the burst's
set is active (a burst of one or two words) writes back that set unchanged.
The write-back reaches the store before the shadow read of any announcement
accepted after the freeze. If the pending announcement is for the ONU in
training, its shadow set is refreshed from the frozen set at the freeze, since
its row was read before the write-back. The next first word always comes after
the freeze, because a burst is at least one word long and its end precedes the
next first word.

``EVENTS.training`` is high from the first word of an announced burst with
a preamble until its freeze, and stays low while ``TRAIN_CFG.hold`` is set. An rx reset ends a burst and its training
without a freeze or write-back, and drops any store access that is waiting.
A cycle that is not accepted does not end a burst.

An announcement less than 16 cycles before its first word is outside the
protocol. That burst is then either treated as announced or as unannounced.

Coefficient hold
----------------

``TRAIN_CFG.hold`` (bit 28, from release 1.2) stops the write-backs, so the
store changes only by AHB commits. While it is set, every announced burst is
taken as a burst with a preamble length of 0:

* at its first word the burst consumes the announcement and its shadow set
  becomes the active set, as without the hold;
* it is equalized with that set for its whole length, its preamble words
  included, which come out on ``ldpc_soft`` like any other word;
* no word trains: the slices get no training bits (``train_en`` stays
  low), the LMS makes no update, and ``EVENTS.training`` stays low;
* there is no freeze, so no write-back is made, the row keeps its stored
  value, and an AHB commit to the row during the burst is not overwritten
  by it;
* with no write-back there is no refresh, so an announcement pending for
  the same ONU keeps the set that its own shadow read gave it.

A commit reaches the first burst of its ONU whose shadow read comes after
it, as without the hold. A burst whose shadow read came before the commit
runs with the old set. Software clears the hold with traffic stopped.

Unannounced bursts and bursts announced with a preamble length of 0 are the
same with and without the hold. The sequencer reads the hold only at a
first word, when it decides whether the burst trains. Like every
configuration field, the hold changes only with traffic stopped (no burst
and no announcement pending), and a write while traffic runs is outside the
protocol. The design then keeps the decision of the first word for the
whole burst: a burst that started training trains to its freeze, and a
held burst stays held to its end. The hold takes only the power-up reset
(to 0), keeps its value through an rx reset, an ``hresetn`` alone and a
rate switch, and its read returns the applied value.

The hold lets software keep a row while the MAC's preamble alignment is in
doubt (a preamble that starts after symbol 0 of its first word trains
against symbols that were not sent, see the design review, case S2), and
load a row by an AHB commit while that ONU's bursts go on.

Coefficient store
-----------------

The store holds 512 rows of 128 bits, one per ONU, in two ``fakeram_256x128``
macros selected by the top bit of the ONU. The wrapper ``eq_coef_sram``
registers the read data in the cycle after each read. The store serves, in
order of priority: the write-back of a frozen set, the read of a shadow set
for a new announcement, and AHB row accesses.

The AHB side sees 512 rows of four 32-bit words, with word 0 holding row bits
31:0. Writes to words 0 to 2 are staged on the hclk side, and the write of
word 3 commits the whole row (the staged words and word 3). A read of word 0
takes a snapshot of the row and returns its bits 31:0. Reads of words 1 to 3
return the snapshot of the last read of word 0, whatever row they address,
so a read never mixes two versions of a coefficient. The three staging
registers are shared by all rows and keep their contents after a commit.

A commit to the row of an ONU whose announcement is pending, or whose burst is
in training, is overwritten by that burst's write-back when the burst trains.
A burst held by ``TRAIN_CFG.hold`` makes no write-back and overwrites
nothing.
If the commit reaches the store before the announcement's shadow read, the
burst starts from the committed set. If it comes after, the burst starts
from the old row and its write-back replaces the commit. The AHB response is
OKAY in both cases.

Clocks and modes
----------------

=========  ======================================  ==========  ==========================
clock      source                                  period      modes
=========  ======================================  ==========  ==========================
rx_fast    port, receive PLL                       0.9645 ns   func_25g
rx_slow    port, the same PLL divided outside      1.929 ns    func_12g5
hclk       port, fabric                            2.5 ns      func_25g, func_12g5
scan_clk   port, tester                            10 ns       shift
=========  ======================================  ==========  ==========================

The top and each slice have their own ``eq_clock_mux``. Its glitch-free mux
selects ``rx_fast`` when ``rate_sel`` is 0 and ``rx_slow`` when it is 1, and a
test mux after it selects ``scan_clk`` while ``test_mode`` is high. The mux
brings ``rate_sel`` into each leg through a two-flop synchronizer on that
leg's clock. A leg's enable changes only on the falling edge of that leg's
clock and only while the other leg's enable, synchronized into it, is low. So
every output phase is a whole phase of one input clock. The enables have no
reset and keep following ``rate_sel`` while any reset is asserted, so a reset
alone never changes the leg. ``rate_ack`` is 1 while the rx_slow leg is
enabled. The hclk domain has a test mux of its own, which also selects
``scan_clk`` while ``test_mode`` is high.

The rate is set by the register ``RATE``, which drives ``rate_sel`` of the top
and all four slices. Software stops traffic (no burst, no announcement)
before it writes ``RATE``, and waits until all five acknowledge bits in
``STATUS`` show the new rate. A switch completes within 64 rx_slow cycles, and
no mux output has a high or low phase shorter than 450 ps during it.

Resets
------

============  ============================  ==========================================
reset         domain                        effect alone
============  ============================  ==========================================
rx_rst_n      rx logic, top and slices      clears the pipelines' valid bits, the
                                            sequencer, the pending announcement, the
                                            active and shadow sets and the events.
                                            Keeps RATE, the mux legs, the applied
                                            configuration and the store contents.
hresetn       AHB slave and its registers   the rx domain runs on with its applied
                                            configuration, and RATE is kept
both          whole block                   power-up: as both, and RATE returns to 25G
============  ============================  ==========================================

Each level takes ``rx_rst_n`` through its own two-flop synchronizer (the
wrapper ``eq_reset_sync``) on its muxed clock, and the hclk side takes
``hresetn`` through one on hclk. Control registers have a synchronous reset
and datapath registers have none. Outside test mode, ``rx_rst_n`` is held
low for at least two cycles of the selected rx clock, so that the
synchronizer of every level sees it. In test mode the synchronizers are
bypassed, so a transfer in cycle *q* is accepted when ``rx_rst_n`` is high in
cycle *q* itself, and ``rx_rst_n`` low in cycle *q* clears ``ldpc_valid`` from
cycle *q* + 1.

A transfer on an rx port in cycle *q* (an ADC word or an announcement) is
accepted when ``rx_rst_n`` was high in cycles *q* - 2 and *q* - 1. If
``rx_rst_n`` rises in cycle *r*, the first cycle whose transfer is accepted is
*r* + 2. Because a first word needs an accepted cycle with ``adc_burst`` low
before it, the earliest first word after a reset is in cycle *r* + 3, while
an announcement is taken in cycle *r* + 2. Likewise an AHB transfer whose
address phase is in hclk cycle *q* is accepted when ``hresetn`` was high in
cycles *q* - 2 and *q* - 1, so the first one after ``hresetn`` rises in
cycle *r* is in cycle *r* + 2. While the AHB slave is in reset it drives
``ahb_hreadyout`` high and ``ahb_hresp`` OKAY.

During an rx reset ``ldpc_valid`` is low and ``ldpc_soft`` is zero from cycle
*q* + 3 on, for ``rx_rst_n`` low in cycle *q*, and words in the pipeline are
lost. The outputs of cycles *q* + 1 and *q* + 2 still carry their words. Accesses that need the rx domain (see the interface description) end
with an ERROR response while the rx domain is in reset.

``RATE``, and the hclk side of each hclk-to-rx handshake (the request and the
held data), take only the power-up reset. A transfer in flight when
``hresetn`` is asserted alone therefore completes in the rx domain with its
own data, and the rx configuration ends either exactly old or exactly new.
The power-up reset is ``hresetn`` and ``rx_rst_n`` low together, which the
hclk side and the rx side each detect from both pins on their own clock.
``rx_rst_n`` and ``hresetn`` are low together only in a power-up, which holds
both low for at least 16 hclk cycles with all clocks running.

Crossings
---------

======================================  ===========================================
crossing                                scheme
======================================  ===========================================
rx_rst_n into each level's rx domain    two-flop reset synchronizer
hresetn, rx_rst_n into hclk             two-flop synchronizers
configuration and store requests        request and acknowledge through two-flop
                                        synchronizers, data held by the sender
STATUS bits into hclk                   two-flop synchronizers of levels
rate_sel into each mux leg              two-flop synchronizer per leg
======================================  ===========================================

All synchronizers use the wrapper ``eq_sync``. No multi-bit value crosses
without a handshake.

Manama-EQ interface
===================

This is what is seen at the ports and registers of ``manama_eq`` and of the
partition ``eq_slice``. Widths are given for ``LINEAR_TAPS`` = 3 and follow
the sizing rules of the specification at other values.

Top-level ports
---------------

=====================  =====  ======  =========  ==============================================
port                   dir    width   edge       function
=====================  =====  ======  =========  ==============================================
rx_fast                in     1       west       25G clock, 1036.8 MHz
rx_slow                in     1       west       12.5G clock, 518.4 MHz
scan_clk               in     1       west       shift clock, 100 MHz
rx_rst_n               in     1       west       rx reset, active low
adc_sample             in     144     west       ADC word, ``[6i+5:6i]`` is symbol i, 0 earliest
adc_burst              in     1       west       burst strobe for the word in the same cycle
mac_burst_start        in     1       north      announcement strobe
mac_onu_id             in     9       north      ONU of the announced burst
mac_preamble_len       in     12      north      preamble length in words
hclk                   in     1       north      AHB clock, 400 MHz
hresetn                in     1       north      AHB reset, active low
ahb_hsel               in     1       north      AHB-Lite slave select
ahb_haddr              in     16      north      byte address
ahb_htrans             in     2       north      transfer type
ahb_hwrite             in     1       north      write
ahb_hsize              in     3       north      size, only 2 (word) is accepted
ahb_hburst             in     3       north      ignored
ahb_hprot              in     4       north      ignored
ahb_hwdata             in     32      north      write data
ahb_hready             in     1       north      bus ready
ahb_hreadyout          out    1       north      slave ready
ahb_hresp              out    1       north      1 for ERROR
ahb_hrdata             out    32      north      read data
ahb_irq                out    1       north      interrupt, active high
ldpc_soft              out    120     east       ``[5i+4:5i]`` is the soft value of symbol i
ldpc_valid             out    1       east       soft values valid
scan_en                in     1       south      scan shift enable
test_mode              in     1       south      test clocking and reset bypass
scan_in                in     8       south      scan chain inputs
scan_out               out    8       south      scan chain outputs, low outside shift
=====================  =====  ======  =========  ==============================================

Port timing, from the mean clock arrival at the registers:

==============  ===================  ==================  ======================
interface       25G                  12.5G               shift
==============  ===================  ==================  ======================
ADC input       340 ps               675 ps              5 ns
MAC input       480 ps               965 ps              5 ns
LDPC output     435 ps               870 ps              5 ns
AHB-Lite        1.25 ns on hclk      1.25 ns on hclk     5 ns
scan            not used             not used            5 ns in and out
==============  ===================  ==================  ======================

Slice ports
-----------

All data ports are registered inside the slice. Cycle numbers are relative
to cycle *t*, in which a word's window is on ``win_sample``.

================  =====  ======  ======  ==================================================
port              dir    width   edge    function and timing
================  =====  ======  ======  ==================================================
rx_fast           in     1       west    25G clock
rx_slow           in     1       west    12.5G clock
scan_clk          in     1       west    shift clock
rx_rst_n          in     1       west    rx reset, raw from the top's pin
rate_sel          in     1       west    rate select, from RATE
rate_ack          out    1       west    1 while the mux's rx_slow leg is enabled
win_sample        in     60      west    window, ``[6i+5:6i]`` is sample 6k - 3 + i, cycle t
win_valid         in     1       west    the window's word is valid, cycle t
coef_value        in     96      east    active set, coefficient i at ``[12i+11:12i]``, cycle t + 1
train_symbol      in     6       east    training bit of each symbol, cycle t + 4
train_en          in     1       east    the word is a training word, cycle t + 4
cfg_target        in     16      east    target amplitude A, static while traffic runs
cfg_soft_shift    in     5       east    slicer shift, static while traffic runs
soft_value        out    30      east    ``[5j+4:5j]`` is the soft value of symbol j, cycle t + 6
soft_valid        out    1       east    cycle t + 6
grad_sum          out    95      east    gradient sums of the word, cycle t + 7
grad_valid        out    1       east    the word trained, cycle t + 7
scan_en           in     1       south   scan shift enable
test_mode         in     1       south   test clocking and reset bypass
scan_in           in     2       south   scan chain inputs
scan_out          out    2       south   scan chain outputs
================  =====  ======  ======  ==================================================

``grad_sum`` holds one signed field per coefficient in coefficient order:
L fields of 9 bits (linear), 3 of 16 (grouped) and 2 of 10 (absolute value),
from bit 0 up. A field is ``sum over j of s(j) phi(j)`` over the six symbols,
with s the error sign. ``soft_value`` and ``grad_sum`` are undefined while
their valid is low.

Slice port budgets
------------------

Both clocks of a slice arrive within the skew budget of the top's port
registers, so a slice port sees a flop-to-flop path split between the top and
the slice. Each slice port gets the share of the period that the top leaves
for its side of the path. The top's facing registers sit within a few microns
of the slice edge, so the top's share is a clock-to-output or a setup time
plus a short wire.

===================  ======================  =============  ==============
slice ports          top side                25G budget     12.5G budget
===================  ======================  =============  ==============
win_sample,          T2 register, west       input 250 ps   input 500 ps
win_valid            column
coef_value           E5 broadcast register   input 250 ps   input 500 ps
train_symbol,        training register,      input 250 ps   input 500 ps
train_en             east strip
soft_value,          T3 register             output 250 ps  output 500 ps
soft_valid
grad_sum,            E2 register             output 250 ps  output 500 ps
grad_valid
rate_sel             RATE (hclk), held       asynchronous   asynchronous
rx_rst_n             top pin                 asynchronous   asynchronous
===================  ======================  =============  ==============

Register map
------------

The slave takes 32-bit transfers (``ahb_hsize`` = 2) at word-aligned
addresses. Any other size, an unaligned address or an unmapped address ends
with a two-cycle ERROR response and no effect. Registers marked *rx* are
accesses that need the rx domain.

==========  ===========  ======  ===========================================================
address     register     access  fields
==========  ===========  ======  ===========================================================
0x0000      ID           RO      [31:16] 0x4D45, [15:8] LINEAR_TAPS, [7:0] coefficient width
0x0004      RATE         RW      [0] rate, 1 for 12.5G. Reset by power-up only, to 0
0x0008      STATUS       RO      [0] top rate_ack, [4:1] rate_ack of slices 0 to 3,
                                 [8] rx domain in reset, [9] rx request in flight
0x000C      EVENTS       rx      read: [7:0] unannounced bursts (saturates at 255),
                                 [8] announcement replaced, [9] training active,
                                 [10] announcement pending. A write of any value
                                 clears [8:0]. Each field shows its event within
                                 2 rx cycles of the event's port cycle, each field
                                 on its own
0x0010      TRAIN_CFG    rx      [15:0] target A (unsigned), [19:16] mu_linear, [23:20] mu_group,
                                 [27:24] mu_abs, [28] hold (release 1.2; unused before)
0x0014      SOFT_CFG     rx      [4:0] slicer shift
0x0018      PRBS_SEED    rx      [14:0] PRBS15 seed
0x001C      IRQ          RW      [0] rate switch done (write 1 to clear), [1] events
                                 pending (RO), [8] enable rate, [9] enable events
0x2000 to   STORE        see     row = haddr[12:4], word = haddr[3:2]. Read of word 0: rx.
0x3FFF                   right   Write of word 3: rx. Other words: hclk only
==========  ===========  ======  ===========================================================

Unused bits read as zero, and writes to read-only registers and fields end
with OKAY and have no effect. ``TRAIN_CFG[28]`` was unused up to release 1.1
and is the hold from release 1.2 on (specification, section Coefficient
hold): software that wrote ones to ``TRAIN_CFG[31:28]`` must now write 0 to
bit 28, or its bursts stop training. The configuration registers (TRAIN_CFG, SOFT_CFG,
PRBS_SEED) live in the rx domain, are reset only by the power-up reset (to 0,
0 and 0x7FFF), and their reads return the applied value. The hclk registers
RATE and IRQ are read directly.

The staged words take the power-up reset to zero, and the snapshot takes
``hresetn`` to zero, so words 1 to 3 read zero before any read of word 0.

``ahb_irq`` is ``(IRQ[0] & IRQ[8]) | (IRQ[1] & IRQ[9])``. IRQ[0] is set when,
after a write to RATE, all five acknowledge bits equal the new rate. An
``hresetn`` clears a pending rate event, so a switch that completes after it
sets no IRQ[0]. IRQ[1] is high while the unannounced count or the replaced
flag is not zero.

Accesses that need the rx domain
--------------------------------

An rx access is carried to the rx domain by a request and acknowledge
handshake, with its address and data held on the hclk side. The slave holds
``ahb_hreadyout`` low in the data phase until the acknowledge returns, then
ends with OKAY (and the read data). The number of wait states depends on the
two clocks and is not fixed.

* If STATUS[8] (rx domain in reset) is set when the data phase starts, the
  access ends with ERROR at once and has no effect.
* If the rx domain is in reset at any time while the access waits, it ends
  with ERROR, and it either took effect or did not. STATUS[8] follows the rx
  reset through a two-flop synchronizer, so it can still be clear when such
  an access starts, and it can miss an rx reset shorter than one hclk cycle.
  An access that the rx domain answered before the reset began ends with
  OKAY instead and has taken effect, as does one whose request reached the
  rx domain only after a reset that STATUS[8] missed.
* A new rx access waits until the handshake of the previous one has ended.
* The request is never withdrawn. A request that has reached the rx domain
  when its reset ends is answered, once the reset ends, without being
  performed, and STATUS[9] stays set until then.
* Writes to the staged words 0 to 2 wait while the request of an rx access
  is up (a commit in flight, or an access that ended with ERROR before its
  answer), except while STATUS[8] is set, because a commit caught by the rx
  reset is answered without being performed.
* The request and held data take only the power-up reset. A write in flight
  when ``hresetn`` is asserted alone completes in the rx domain with its own
  data, although its AHB response is lost.

Where requests meet
-------------------

=============================================  ============================================
requests                                       outcome
=============================================  ============================================
write-back and AHB commit, one row,            the write-back is made first, so the
same cycle                                     row ends with the committed data
AHB commit to a row between its shadow read    the write-back overwrites the commit
and the burst's write-back (burst trains)
AHB commit before the shadow read              the burst starts from the committed set
AHB read of word 0 and write-back, one row     the snapshot is wholly old or wholly new
shadow read and AHB commit, same cycle         the shadow read is made first (old data)
write-back and shadow read, same cycle         the write-back is made first
announcement for the ONU in training           its shadow set is refreshed from the frozen
                                               set at the freeze
two announcements before one first word        the second replaces the first, EVENTS[8]
announcement or ADC word during rx reset,      not accepted
or in the first cycle after rx_rst_n rises
AHB transfer with hresetn low in cycle q - 2   not accepted, OKAY with no effect
or q - 1 of its address phase q
EVENTS write and a new event, same cycle       the event is counted after the clear
IRQ[0] set and its clear, same cycle           the set wins
announcement in the cycle of a first word      it stays pending for the next burst,
                                               and EVENTS[8] is not set
configuration write while traffic runs         outside the protocol. All fields of one
                                               register change in the same cycle
AHB commit to the row of a held burst          the commit stands: a held burst makes no
(TRAIN_CFG.hold set), during the burst         write-back
announcement for the ONU of a held burst       no refresh: the announcement keeps the set
                                               of its own shadow read, so a commit after
                                               that read reaches only later bursts
preamble words of a held burst                 equalized with the loaded set and output;
                                               no training bits, no update
EVENTS[9] during a held burst                  stays low: no training starts
rx reset during a held burst                   ends the burst as any rx reset; the hold
                                               keeps its value
TRAIN_CFG write that changes the hold while    outside the protocol; the hold is read at
traffic runs                                   each first word, a burst that started
                                               training trains to its freeze, and a held
                                               burst stays held to its end
hold cleared with an announcement pending      outside the protocol, as a TRAIN_CFG
whose shadow read came before a commit to      write while traffic runs
its row
RATE switch (traffic stopped) with the hold    the hold keeps its value
set
RATE write while traffic runs                  outside the protocol
=============================================  ============================================

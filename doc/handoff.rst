Manama-EQ hand-off
==================

``manama_eq`` is handed to chip integration as a hard macro, and the OLT chip
places one copy for each of its eight upstream ports. A copy contains its
four ``eq_slice`` partitions and its two coefficient SRAMs
(``fakeram_256x128``). It needs its clocks, resets, supplies and the port
connections given here, and nothing else from the chip.

Views
-----

``make handoff`` builds both levels from the checkout to GDS and gathers
their views in ``build/handoff``. Each level has the same set of files.

==========================================  ==================================================
file                                        contents
==========================================  ==================================================
``LEVEL.gds``                               layout, the top's with the slices' merged in
``LEVEL.lef``                               abstract with signal pins, supply pins and
                                            obstructions
``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``  timing model at each corner
``LEVEL.v``                                 routed netlist, without tap, filler and decap
                                            cells
``LEVEL_ss.spef``, ``_tt``, ``_ff``         parasitics of the level's own nets at each corner
``LEVEL_func_25g.sdc``, ``_func_12g5``,     constraints of each mode, as the routed level
``_shift``                                  resolves them at SS
``LEVEL_pins.csv``                          pin, direction, edge, layer and centre in um
``LEVEL_spares.csv``                        spare cells with master, location and orientation
==========================================  ==================================================

The chip places ``manama_eq`` from its LEF and times it with its Liberty. The
slice's views are needed only where the chip works flat, because the top's
netlist holds the four slices as instances of ``eq_slice`` and the top's
SPEF stops at their pins. A flat parasitic view reads the slice's SPEF once
for each of ``u_slice_0`` to ``u_slice_3``.

The kit's extraction rules hold one RC model, so the three SPEF files of a
level are the same extraction, as in the sign-off. The corners differ in
the cells' timing only.

Outline and placement
---------------------

The die is 293.598 um wide and 197.1 um high, with its origin at the lower
left corner, and the core starts 1.08 um inside each edge (build of commit
d9ad738). The LEF's ``SIZE`` is the authority for later builds.

Every copy is placed in R0. The ADC abuts the west edge, where the sample
pins are, so only R0 and MX keep that edge to the west. MX also moves the
M8 straps and the pins against the chip's tracks, and has not been checked.
The signal pins lie on the M4 and M5 tracks, whose pitch is 0.048 um, and
the supply straps repeat every 21.6 um. A copy whose origin is a multiple of
21.6 um from the chip's origin keeps both on the chip's tracks and straps,
if the chip has the kit's tracks and a grid like the one under "Power
grid".

Pins
----

=====  ===================================================================  =====
edge   pins, in order                                                       layer
=====  ===================================================================  =====
west   ``adc_sample`` beside the slice that takes each symbol, symbol 0 to   M4
       the north. ``rx_fast``, ``rx_slow``, ``scan_clk``, ``rx_rst_n`` and
       ``adc_burst`` together at the middle of the edge
north  ``mac_burst_start``, ``mac_onu_id`` and ``mac_preamble_len``,        M5
       then ``hclk``, ``hresetn`` and the ``ahb_*`` pins, together at
       the east end west of the SRAMs (x = 225.6 to 239.4 um)
east   ``ldpc_soft`` in symbol order from the north, then ``ldpc_valid``,   M4
       south of the SRAMs
south  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``                M5
=====  ===================================================================  =====

``manama_eq_pins.csv`` gives the centre of every pin. The functions of the
ports are given in the interface manual (section "Top-level ports").

Power grid
----------

The block has rails on M1 and M2, straps on M5 and M6, straps of 0.544 um on
M7 every 10.8 um, and straps of 1.6 um on M8 (horizontal) and M9 (vertical)
every 21.6 um, with VDD and VSS 0.8 um apart. The M8 and M9 straps are the
supply pins of the LEF. The abstract closes M1 to M7 over the whole block and
leaves M8 and M9 open between the pins.

=====  =====  =======================  ==========================  ==========
net    layer  centre line (um)         extent (um)                 straps
=====  =====  =======================  ==========================  ==========
VSS    M8     y = 3.08 + 21.6 k        x from 1.808 to 284.68      9
VDD    M8     y = 5.48 + 21.6 k        x from 2.544 to 287.08      9
VSS    M9     x = 3.08 + 21.6 k        y from 1.071 to 196.029     14
VDD    M9     x = 5.48 + 21.6 k        y from 1.071 to 196.029     14
=====  =====  =======================  ==========================  ==========

The chip's M8 and M9 straps join a copy by running over its straps of the
same net, so that every pin is covered along its length. A chip strap must
not overlap a block strap of the other net, so the chip's grid over a copy
either has the block's pitch and centre lines or stops at the block's
edge.

The sign-off feeds each net over its M9 pins along their whole length. The
specification's 2% of static drop per rail is shared within the block, 1.5%
to the top and 0.5% to the slices, so the chip's own drop to the pins must
be added to it and budgeted by the chip.

Clocks
------

==========  ==========  ==========  =========================================
clock       frequency   period      source
==========  ==========  ==========  =========================================
rx_fast     1036.8 MHz  964.5 ps    receive PLL
rx_slow     518.4 MHz   1929 ps     the same PLL, divided by two outside
                                    the block
hclk        400 MHz     2.5 ns      fabric, asynchronous to the rx clocks
scan_clk    100 MHz     10 ns       tester, shift only
==========  ==========  ==========  =========================================

``rx_slow`` must be synchronous to ``rx_fast``, because the constraints time
the two as one family. The block's own clock muxes then select one of them
for the rx registers, and after the muxes the two are exclusive. Both rx
clocks must run whenever the rate can change, since each leg of every mux
takes the rate select through a synchronizer on its own clock. ``hclk``
meets the rx clocks only through two-flop synchronizers and handshakes.

The Liberty gives the insertion delay of each clock pin as clock tree path
arcs, to which the chip balances its tree. The mean arrival at the top's own
rx registers, from an ideal edge at the pin, is 337.3 ps at SS, 271.7 ps at
TT and 237.6 ps at FF (abstract stage on the routed database of run
``top_rx_mends``, ``manama_eq_CORNER_latency.txt``).

Port budgets
------------

The constraints count each port's budget from the mean clock arrival at the
block's registers. An input budget is the time after that clock edge by
which the chip must present the data at the pin. An output budget is the
part of the period that the block leaves to the chip's path from the pin.
The minimum delay of every budget is 0.

Because the budgets count from the registers' mean clock arrival, and not
from the clock pin, the chip must clock the LDPC decoder's input registers
and the ADC's and MAC's launching registers with that arrival (the
insertion delay in the Liberty). Counted from an ideal edge at the clock
pin, the 25G output path to ``ldpc_soft[40]`` would miss by 168.4 ps
(design review, case S3, on the routed top of commit d9ad738).

==============  ====================  ====================  ====================
interface       func_25g              func_12g5             shift
==============  ====================  ====================  ====================
ADC input       340 ps on rx_fast     675 ps on rx_slow     5 ns on scan_clk
MAC input       480 ps on rx_fast     965 ps on rx_slow     5 ns on scan_clk
LDPC output     435 ps on rx_fast     870 ps on rx_slow     5 ns on scan_clk
AHB-Lite        1.25 ns on hclk, in   1.25 ns on hclk, in   5 ns on scan_clk
                and out               and out
scan            not used              not used              5 ns in and out
==============  ====================  ====================  ====================

The setup uncertainty is 30 ps in ``func_25g``, 60 ps in ``func_12g5`` and
300 ps in ``shift``, and the hold uncertainty is 8 ps. The block's own timing
assumes a ``BUFx4_ASAP7_75t_R`` driving each input and 4 fF on each output.
The hand-off SDC of each mode names the registers that the budgets count
from.

Timing views
------------

The Liberty models come from the routed database with the SPEF of their
corner, one corner to a session, and from the functional constraints read
with ``TIMING_MODEL`` set. That leaves out the input driving cells, which
would otherwise go into every arc, and keeps both legs of the rate mux live,
so that one model times the ports at 25G against ``rx_fast`` and at 12.5G
against ``rx_slow``. The arcs carry no on-chip variation and no clock
uncertainty, which the chip applies itself. The scan ports carry no arcs,
and shift is timed by the budgets above.

Resets
------

=========  ===========  ======================================================
reset      active       effect alone
=========  ===========  ======================================================
rx_rst_n   low          clears the rx pipelines, the sequencer, the pending
                        announcement, the active and shadow sets and the
                        events. Keeps RATE, the clock mux legs, the applied
                        configuration and the coefficient store
hresetn    low          resets the AHB slave and its registers. The rx
                        domain runs on with its applied configuration
=========  ===========  ======================================================

Both pins may be driven asynchronously. Each ends in two-flop synchronizers,
on the rx clock of each level and on ``hclk``, and the registers behind them
reset synchronously, so the clocks must run while a reset is asserted. The
minimum low time of ``rx_rst_n`` is given in the specification (section
Resets). The constraints allow each pin one ``rx_fast`` cycle (964.5 ps) to
its synchronizers in ``func_25g`` and one ``rx_slow`` cycle (1929 ps) in
``func_12g5``, with no hold check. An ADC word or announcement is accepted
from the second rx cycle after ``rx_rst_n`` rises, and an AHB transfer from
the second ``hclk`` cycle after ``hresetn`` rises.

The power-up reset is ``rx_rst_n`` and ``hresetn`` low together. It also
returns RATE to 25G and resets the configuration registers and the hclk side
of the handshakes, which neither reset does alone. Its length, and the rule
that the two pins are low together only in a power-up, are given in the
specification (section Resets).

Rate change
-----------

The rate is changed by software with traffic stopped.

#. Stop traffic. The MAC sends no announcement and the ADC no burst, and
   ``ldpc_valid`` has fallen after the last word.
#. To be interrupted at the end, write IRQ with bit 0 set, which clears an
   old rate event, bit 8 set, which enables the rate interrupt, and bit 9
   as before.
#. Write RATE with bit 0 set to 1 for 12.5G or 0 for 25G.
#. Poll STATUS until bits 4 to 0 all equal the new rate, or wait for
   ``ahb_irq`` and write 1 to IRQ bit 0.
#. Start traffic on the new rate's clock.

The switch completes within 64 ``rx_slow`` cycles, and no mux output has a
phase shorter than 450 ps during it. The configuration registers
(TRAIN_CFG, SOFT_CFG, PRBS_SEED) are likewise written only with traffic
stopped. From release 1.2 on, ``TRAIN_CFG[28]`` is the hold, which stops
every write-back to the store (specification, section Coefficient hold), so
software that wrote ones to ``TRAIN_CFG[31:28]`` must write 0 to bit 28.

Reading STATUS
--------------

STATUS (0x0008) is read with a 32-bit transfer like every register. Its bits
are synchronized into ``hclk``, so a read returns at once with OKAY, even
while the rx domain is in reset.

=====  ==========================================================
bits   meaning
=====  ==========================================================
0      rate acknowledge of the top's clock mux, 1 on 12.5G
4:1    rate acknowledge of slices 0 to 3
8      the rx domain is in reset
9      an access that needs the rx domain is in flight
=====  ==========================================================

An access that needs the rx domain ends with ERROR while STATUS[8] is set, so
software reads STATUS before such an access after a reset. STATUS[9] stays set
until the rx domain has answered the last request, also across an rx reset,
and falls once the handshake is back to idle. For an access that waits for its
answer, that is at most 3 ``hclk`` cycles after the first cycle of its
response at 25G and 4 at 12.5G (5 ``scan_clk`` cycles in test mode). After
an access that an rx reset met, the testbench's back-to-back chains saw it
fall within 5 ``hclk`` cycles at 25G and 7 at 12.5G. The register map is in
the interface manual (section "Register map").

Scan
----

Test mode (``test_mode`` high) gives every clock mux and the ``hclk`` test
mux ``scan_clk`` and bypasses the reset synchronizers. The chains shift
while ``scan_en`` is high and capture while it is low, and the tester holds
``rx_rst_n`` and ``hresetn`` high while it shifts. ``scan_out`` is low
whenever ``scan_en`` is low.

The top's own flops are split into eight horizontal segments, numbered from
the north. Chain k runs from ``scan_in[k]`` through segment k and then
through chain k mod 2 of slice k/2 (integer division) to ``scan_out[k]``. A
lockup latch sits at each change of clock tree and at each handover to a
slice, 13 in all.

=======  ===========  =============  ========
chain    top flops    slice flops    total
=======  ===========  =============  ========
0        360          1,647          2,007
1        361          1,647          2,008
2        360          1,647          2,007
3        361          1,647          2,008
4        361          1,647          2,008
5        360          1,647          2,007
6        361          1,647          2,008
7        361          1,647          2,008
=======  ===========  =============  ========

The lengths are those of the build of commit d9ad738 (its
``reports/scan_chains.txt``). Every scan flop passes the chain on from its
inverting output, so a bit is inverted at each flop, and the latches and
gates do not invert.

Spare cells
-----------

Spare cells for metal-only changes are placed in groups over the free core
of each level. A group ``spare_N`` holds a tie cell ``spare_N_tie`` and the
cells ``spare_N_0``, ``spare_N_1`` and so on, whose inputs are tied low.
``LEVEL_spares.csv`` lists every instance whose name starts with
``spare_``, with its master, the lower left corner of its cell in um in the
level's own coordinates (as in the DEF) and its orientation. The hand-off
stage stops when the level's setup names spare cells and the database
holds none. The build of commit d9ad738 predates the spare cells, so its
lists are empty.

Metal-only changes
------------------

A change of function after a top's release goes in on its spare cells with
new wiring on M1 to M5, so that its base layers stand. The scripts in
``eco/`` do this on a routed top, and each change lives in ``eco/NAME``:
``change.patch`` holds the RTL, bench, model and vector changes,
``mapping.tsv`` the spare cells used, the gate that each stands for and its
connections, and the pins of existing cells that move to new nets, and
``setup.tcl`` the layers of the new wiring. ``eco/eco.py NAME``

#. copies the committed project to ``build/eco/NAME`` and applies the patch
   there, so the release's own RTL, bench and vectors stay as they are,
#. synthesizes the patched RTL in the copy, which is the change's
   ``files.synth``,
#. edits the base's ``final.odb`` by the mapping (``eco/metal_patch.tcl``)
   and takes the wires of every net that lost or gained a pin,
#. routes those nets among the other nets as they stand, on the layers of
   ``setup.tcl``, and checks each round as the sign-off checks it
   (``eco/metal_route.tcl``, ``eco/metal_check.tcl``),
#. puts the new wiring into the edited database (``eco/wires.py``,
   ``eco/metal_final.tcl``), which keeps the base's technology values that
   the extraction uses, and writes the netlist, the DEF, the SPEF, the GDS,
   the timing views and the hand-off files.

``signoff/manama_eq_NAME.toml`` signs the change off in the copy, against
the base's routed top under ``[frozen]``. The one change so far,
``eco/hold`` (``TRAIN_CFG.hold``, specification, section Coefficient hold),
was mapped onto release 1.1's routed top, and its scripts and mapping run at
commit 6398e19 (``make eco`` there). The top handed off now was laid out
again, so that mapping does not fit it, and the hold is not in it. The
patch applies to the current RTL. The places of the spare groups below are
those of run ``top_rx_mends``.

=====  ================================================
group  place (lower left, um)
=====  ================================================
0-2    x = 251.4, 267.6, 283.8; y = 8.6
3-5    x = 251.4, 267.6, 283.8; y = 24.8
6-8    x = 251.4, 267.6, 283.8; y = 41.0
9-11   x = 251.1, 267.6, 283.8; y = 57.2 to 57.5
12-14  x = 251.4, 267.4, 283.4; y = 73.7 to 74.0
15-17  x = 251.0, 267.6, 283.8; y = 89.6 to 89.9
18-20  x = 251.2, 267.1, 283.8; y = 105.6 to 105.8
=====  ================================================

Each group holds one INV, BUF, NAND2, NOR2, AOI21, OAI21, AND2, OR2, XOR2
and DFFHQN and a tie cell, and all 210 spares of the top are free. The
DFFHQN has no scan input, so a register made of it is not on a chain.

All 21 groups stand in the east column south of the SRAMs, between
x = 251 um and 285 um and y = 8.6 um and 107 um. None stands near the
north edge's AHB logic, the west column or the channels between the slices,
so a metal-only change on this top reaches logic there only through long
wires, and logic in the slices not at all.

Verification
------------

``make check-handoff`` runs ``scripts/check_handoff.py`` on
``build/handoff``. It exits with 1 on any miss and with 2 when a view or a
session cannot be read. It checks that

* all 14 views of each level are there, and that each names its level and
  the corner or mode of its file name,
* the LEF's signal pins are the netlist's ports, with the same directions,
  VDD and VSS lie on M6 (slice) or on M8 and M9 (top), and M1 to M6 (slice)
  or M1 to M7 (top) are closed,
* the pin list agrees with the LEF, and the spare list with the netlist's
  ``spare_*`` instances,
* the Liberty of each corner times one port of each interface as the block
  does itself.

For the last, an OpenROAD session reads the level's ``final.odb``, the
handed-off SPEF of the corner and the SDC of ``func_25g`` or ``func_12g5``
with ``TIMING_MODEL`` set and the derates removed, as the views are written.
For each edge it takes the worst path from the port to a register, or from
the clock to an output port, and compares the view's setup and hold
constraint, or its clock-to-output delay looked up at the load on the
port's net, with that path. The two must agree within 2% of the delays that
the figure is made of, which are the data path from the pin and the clock
path to the register for an input, and the clock-to-output delay for an
output.

=========  ==================================================================
level      ports
=========  ==================================================================
eq_slice   ``win_sample[0]``, ``coef_value[0]``, ``train_symbol[0]``,
           ``soft_value[0]``, ``grad_sum[0]``
manama_eq  ``adc_sample[0]``, ``mac_onu_id[0]``, ``ldpc_soft[0]``,
           ``ahb_haddr[2]``, ``ahb_hrdata[0]``
=========  ==================================================================

The check was seen to fail on a view of the wrong corner. In a copy of the
hand-off folder written from the snapshot build, ``manama_eq_ss.lib`` was
copied over ``manama_eq_ff.lib``. The check reported that file as not named
for its corner, found 32 timing misses at FF (``ldpc_soft[0]`` rising at
586.75 ps in the view against 370.71 ps in the block's own timing) and
exited with 1. With the library inside the copy renamed to
``manama_eq_ff``, the same 32 timing misses failed it alone.

Sign-off figures
----------------

The figures in this section and the next are those of the build of run
``top_rx_mends`` (``make signoff`` at commit 90fdc34, on a build made from
an empty folder) and of its sign-off runs. Its slice equals release 1.1's
and 1.0's (runs ``slice_release``, ``release_1_1``) to the last digit of
its sign-off figures.

The slice's run ended ``SIGNOFF PASS`` with 27 checks passed.
``signoff run`` on the routed top ended ``SIGNOFF PASS`` with 29 checks
passed (slack, clocks, electrical, DRC, LVS, routing, IR drop, power,
constraints, equivalence, gate-level simulation, crossings, SDC, mutants,
coverage, the lock and the slice's verdict among them).

=================================  ===========  ===========  ===========
figure                             SS           TT           FF
=================================  ===========  ===========  ===========
setup slack, ``func_25g``          +91.0 ps     +277.1 ps    +325.6 ps
setup slack, ``func_12g5``         +176.0 ps    +332.4 ps    +354.8 ps
setup slack, ``shift``             +14.3 ps     +60.2 ps     +86.0 ps
hold slack, functional modes       +33.1 ps     +17.7 ps     +4.9 ps
hold slack, ``shift``              +33.1 ps     +17.7 ps     +2.2 ps
port skew, ``rx_fast``             29.5 ps      28.3 ps      28.1 ps
=================================  ===========  ===========  ===========

==================================  =========================================
figure                              value
==================================  =========================================
static IR drop                      1.38% (9.7 mV), limit 1.5%, at slice 0
power at TT                         63.5 mW with the four slices at their
                                    own run's power (10.84 mW each)
worst slew, SS                      288.0 ps (limit 320 ps)
clock-pin slew, TT                  35.7 ps (limit 60 ps)
rate switch                         at most 4.0 ``rx_slow`` cycles, shortest
                                    phase 466 ps at SS and 477 ps at FF
scan shift                          8 chains of 2,007 or 2,008 flops through
                                    13 lockup latches, no wrong bit
insertion delay, pin to flop        417.3 ps at SS (limit 600 ps); inside
                                    the slice 332.6 ps (limit 350 ps)
hold buffers                        1,374 at the top, 1,092 in each slice
==================================  =========================================

The top was laid out again for two mends of its rx logic after release
1.1. Its pins, outline, grid, floorplan and constraints are release 1.1's,
and its scan chains keep their lengths and lockup latches, but the cells,
their places, the clock tree and the chain order are new, so the tester's
patterns must be generated from this netlist.

The slice's clock mux gates take the clock pins' own nets, so a slice
register is clocked about 30 ps sooner after the slice's pin than in the
release 1.0 build; the port budgets of the slice's constraints count from
the mean arrival of its registers and did not change.

Known limitations
-----------------

Both levels are signed off. ``signoff/pending`` holds no open row; the
open items stand with their figures in the README.

* Hold at FF has +2.2 ps at the top (in ``shift``, an ADC input; +4.9 ps
  in the functional modes) and +1.0 ps in the slice. The top's least setup
  slack is +14.3 ps at SS, at the shift mux's clock-gating check.
* The top holds 1,374 hold buffers. Many stand on the ADC and MAC inputs,
  whose hold budget counts from the mean clock arrival of all registers
  (658 of release 1.1's 1,400, run ``top_hold_sources``; this build's were
  not classified).
* The Liberty carries no scan arcs, so the chip times shift by the budgets
  above.
* The SRAMs are ``fakeram_256x128`` abstracts with a typical timing view
  only and no layout. The GDS holds them as empty cells, and figures that
  rest on their timing or power are estimates.

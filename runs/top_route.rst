Top clock tree and route
========================

The top was taken through the clock tree and global routing against the
slice's timing views written from the slice's global-routed database
(``abstract --after groute``), so that it could start before the slice was
routed. Those views put the mean clock arrival inside the slice at 363 ps
at SS, 295 ps at TT and 259 ps at FF.

The tree builder balances the slices' clock pins as plain sinks of the raw
clock trunk, and the top's own rx tree was then compared with the slices'
registers. The slices' registers sit at 424.5 ps at SS and the top's own at
420.7 ps, within one delay step of 20 ps, so no root buffer was added. The
tree builder cloned the test mux of the top's clock mux, and the two copies
drive halves of the tree. The SRAM clock pins at first hung on a leaf of the
other half, 100 um away, and were clocked 250 ps late (-229 ps of hold on
their inputs). They now take the tree of the nearest register with a BUFx4
beside the pin, two levels above the leaf.

After the tree, hold missed by 82.1 ps at SS, mostly on scan paths from
ungated registers to registers behind the LMS clock gates, whose branch is
170 ps later. Repair added 2,328 hold buffers and met setup (+41.4 ps) and
hold (+24.5 ps at SS, +7.3 ps at FF).

Global routing on M2 to M7 ended with no overflow (17.35% of the resources in
use), but setup fell to -348 ps (TNS -5.1 ns). The worst paths come from the
north edge's MAC and AHB inputs, whose pins drive long wires into hold buffers
of the smallest drive. Repair after the global route put wire buffers on
nets that cross the slices, and 13 to 18 of them could not be legalized
(DPL-0036), with and without a buffer at each port. That repair is switched
off for the top (``groute_repair 0``).

Detailed routing stopped in pin access: no access point on
``cfg_soft_shift[0]`` of all four slices and on ``scan_en`` of
``u_slice_3`` (DRT-0073). The slices are placed on the top's row grid, which
does not share the slices' M4 and M5 track grid (0.048 um), so their pins lie
off the top's tracks; allowing vias inside the pins on M4 and M5 gave seven
such pins instead of five. A slice origin on a multiple of 2.16 um (rows and
tracks) in y and 0.432 um in x would put every pin on track, but the stack of
slices fills the core exactly, so the channels must be sized again for it.
A second pass put the slice origins on that grid, which moved them down by
up to 2.16 um and left channels of 1.35, 3.51 and 1.35 um between them. Its
floorplan check passes. Pin access then found every pin. The tree met setup
(+31.7 ps) and hold (+16.7 ps at SS) with 2,457 hold buffers, and the global
route had no overflow (15.33% in use) and read -10.9 ps of setup at SS
(TNS -29.8 ps). The detailed router then could not find a path for 12 nets
at the SRAMs, among them read-data pins of ``u_bank_0`` and the SRAM clock
buffer's net (DRT-0255), and stopped. The placement of the slices on the
common grid is kept. The top therefore has no routed database, GDS or
sign-off run in this pass.

==========================  ===================  ===================
figure (SS)                 slices on row grid   slices on track grid
==========================  ===================  ===================
setup after clock repair    +41.4 ps             +31.7 ps
hold after clock repair     +24.5 ps             +16.7 ps
hold buffers                2,328                2,457
global route overflow       0                    0
setup at the global route   -348.0 ps            -10.9 ps
detailed route              DRT-0073, 5 pins     DRT-0255, 12 nets
==========================  ===================  ===================

.. image:: top_groute.png

Second pass: SRAM pins on track, trunks to the slices, routed
--------------------------------------------------------------

The 12 nets without a path ran into pins that no track crossed: the
detailed router warned that no routing track passes through the centre of
every one of the 534 SRAM pins (DRT-0419). The SRAMs' pins lie on M4 at
multiples of 0.048 um from their origin, like the slices', so the SRAMs now
go on the same grid of 2.16 um by 0.432 um. Pin access then found every pin
and the router found every path.

The slices' timing views in this pass come from the slice's routed database
after its ECO (run ``slice_eco``): 312.8 ps of mean clock arrival inside the
slice at SS.

The tree builder, told to ignore insertion delays, had left the top's
own clock gates unbalanced: the registers behind ``u_lms/u_gradient_gate``
were clocked 240 ps after the ungated ones, hold missed by 163 ps after the
tree, and hold repair stopped at its buffer limit (RSZ-0060, 5,475 buffers).
The slices' clock pins now come off the raw nets before the tree and get a
trunk per clock after it, and the tree builder balances the clock gates by
their insertion delay. The top's registers then sat at 460.7 ps and the
slices' at 401.9 ps; three delay buffers on the trunks brought the slices to
465.2 ps against 457.1 ps. Hold after the tree was -111.5 ps, and repair
with 1,971 hold buffers ended at +7.1 ps of setup and +18.2 ps / +6.2 ps of
hold (SS / FF).

Global routing ended with no overflow (16.05% of the resources in use) at
-100.4 ps of setup, mostly on the reset fan-out through small cells that
drive long wires. Repair after the global route now sizes and clones, with
no buffer for wire length alone (``-max_wire_length 1000``), which is what
could not be legalized over the slices before: it ended at -12.4 ps
(TNS -12.4 ps) and +28.6 ps / +3.9 ps of hold with 588 hold buffers. The
30 port buffers that the ECO would add go in before the global route.

Detailed routing took 35 minutes on 10 threads and ended with no violation.
The ECO stage had nothing left to do. The flow's own report on the extracted
routes (``func_25g``, SS) reads -26.0 ps of setup (TNS -41.9 ps) on three
MAC inputs into the sequencer, which carry 15 hold buffers each and whose
input budget counts from the reference register that the SDC picks, clocked
at 533 ps, while the capturing register sits about 80 ps earlier; and
+25.1 ps of hold. 16,908 cells, 2,908 flops, 10.2% SLVT.

==========================  ======================  ======================
figure (SS)                 slices on track grid    second pass
==========================  ======================  ======================
setup after clock repair    +31.7 ps                +7.1 ps
hold after clock repair     +16.7 ps                +18.2 ps
hold buffers (tree)         2,457                   1,971
global route overflow       0                       0
setup at the global route   -10.9 ps                -12.4 ps (repaired)
detailed route              DRT-0255, 12 nets       0 violations
==========================  ======================  ======================

The project's own simulations on the routed top (netlist with SDF from the
extracted routes): the scan shift passes all 8 chains through the 13 lockup
latches with no wrong bit; the four-state reset leaves no control output
unknown; the rate switch from 25G to 12.5G and back keeps every mux output's
phases at 457 ps or more at SS and 474 ps or more at FF (the top's own mux:
507 ps high and 457 ps low at SS) and ends within 4.1 rx_slow cycles.

Before the whole run, a run of the timing, structure and crossing checks on
the routed top (not recorded) showed three faults of the constraints and
the configuration, which were mended: the crossing entries named two
registers by an older netlist's names (``rate_sel_reg``, and the handshake's
``result_reg`` was missing), synthesis drops ``ahb_htrans[0]``, which the
slave never reads (an ``[[allow]]`` entry), and in shift the reset pins were
timed as data through the test-mode bypass to the bus outputs (-1.0 ns) and
into the slices' reset pins on the rx clocks (-4.2 ns); the tester holds
both resets inactive while it shifts, as it holds ``scan_en``.

The whole sign-off run of the routed top, recorded in runs/signoff.csv:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2659 s
         note: the deck ran on 120 of the die's 600 windows; --seed draws others
         note: 53567 markers lie in 19 rules that stock blocks break too, and are not judged
   OPEN  slack        55 of 60 items passed
         fail hold/func_25g/FF: -0.028068 ns, mac_preamble_len[6] to u_sequencer/length_t1_reg[6]/D; 18 of 6796 endpoints miss
         fail hold/shift/SS: -0.10809 ns, scan_in[4] to u_ahb/g_rate_ack[4].u_sync/stage_reg[1]/SI; 113 of 5569 endpoints miss
   OPEN  clocks       12 of 21 items passed
         fail port_skew/func_25g/SS/rx_fast: 0.17091 ns (at most 0.048225), u_sequencer/length_t1_reg[11]/CLK at 0.6189, mean 0.448
         fail slew/func_25g/TT: 88.983 ps (at most 60), u_sequencer/onu_t1_reg[2]/CLK
   OPEN  electrical   9 of 19 items passed
         fail slew/func_25g/SS: 27 pins over; worst _22050_/A 1.495 ns (at most 0.32), u_clock_mux/u_test_mux/B2 1.457 ns
         fail port_buffers: 13 ports meet logic with no buffer or pad between: ahb_haddr[12], ahb_haddr[6], ...
   OPEN  constrained  21 of 26 items passed
         fail endpoints/func_25g: 8 endpoints are unconstrained: scan_out[0], scan_out[1], ...
   OPEN  levels       0 of 1 items passed
   SIGNOFF OPEN manama_eq (not signed off): 24 passed; open: slack, clocks, electrical, constrained, levels

=================================  ===========  ===========  ===========
figure (ns)                        SS           TT           FF
=================================  ===========  ===========  ===========
setup slack, ``func_25g``          +0.026       +0.207       +0.302
setup slack, ``func_12g5``         +0.056       +0.303       +0.368
setup slack, ``shift``             +0.075       +0.108       +0.127
hold slack, functional modes       +0.025       +0.013       -0.028
hold slack, ``shift``              -0.108       -0.094       -0.086
mean clock arrival, rx_fast        0.448        -            -
=================================  ===========  ===========  ===========

Static drop 1.38% (9.7 mV, against 1.5%), power 63.6 mW at TT, of which
55.1 mW is the two SRAMs' as their typical views state and 4.0 mW the top's
clock trees. Utilization of the top's rows 84.5% by the tool's count.

What the open items come from:

- Hold in shift: the rx and hclk registers share ``scan_clk`` there, so the
  handshake from ``u_ahb/u_rx/result_reg`` to ``snapshot_reg`` and
  ``read_word_reg`` (81 of the 113 endpoints at SS), the AHB inputs into
  their registers (27) and the ``scan_in`` pins into the first flops (2)
  are paths of one clock, which the flow, timing ``func_25g`` alone, never
  repaired. In ``func_25g`` at FF,
  18 MAC inputs into the sequencer miss by up to 28 ps.
- The port registers spread 171 ps: the sequencer's MAC registers are
  clocked up to 619 ps, about 170 ps after the mean. Why their branch is
  late was not traced. The path reports show the top's clock mux cells
  apart (``u_rate_or`` to ``u_test_mux`` through a repair buffer, about
  130 ps) and a repair buffer on a branch of the ungated tree
  (``wire2076``, 108 ps of slew at the leaf behind it).
- ``test_mode`` drives the clock mux and the reset bypasses over the whole
  top with no buffer: the flow's repair sees a constant there.
- The port-buffer rule of the flow counts a port as buffered when a buffer
  is among its loads; the sign-off rule wants no logic on the port's net.
- The slices' timing views carry no logic function, so the top's timer
  cannot see that the slices hold ``scan_out`` low in the functional modes.
- ``levels`` reads the slice's recorded run, which ended FAIL on the
  slice's electrical miss; the slice's pending row was written after it.

Across the hierarchy (``scripts/clock_tree.py`` on both routed netlists with
each copy's SPEF): the slices' port registers sit at 465 to 472 ps on
average and the top's at 448 ps at SS in ``func_25g``; the largest insertion
is 618.9 ps (budget 600 ps) at ``u_sequencer/length_t1_reg[11]``, and the
port registers of both levels spread 102.8 ps (budget 100 ps), 130.3 ps in
shift.

.. image:: top_route_final.png

Slice clock tree
================

The slice's clock tree was built three times on the stitched scan netlist,
timed at SS and FF together in ``func_25g`` with ``scan_en`` free, so that the
scan paths get hold repair in the same session. The tree uses SLVT buffers
(BUFx4, BUFx8 and BUFx12f) on an M5 wire estimate, and the clock mux gates and
the two clock gates are sized up to SLVT cells (AND2x4, OR2x4, AO22x2, ICGx4)
before the tree is built.

The first tree left setup at -58.5 ps and hold at -299.6 ps. The hold miss
was inside the clock mux. The tree builder balances every sink of rx_fast,
so it put 24 delay buffers (340 ps) in front of the mux's own synchronizers
and enable flops, which run on the raw clock. Their paths to the other leg's
synchronizer then missed hold, and the enable flop's falling edge moved to
within a few picoseconds of the next rising edge at the mux gate. The clock
stage now takes those delay buffers out again, which left hold at -74.8 ps,
on the window port registers, where repair belongs.

.. code-block:: text

   Startpoint: u_clock_mux/en_slow_reg (falling edge-triggered flip-flop clocked by rx_slow)
   Endpoint: u_clock_mux/u_fast_other_sync/stage_reg[0] (rising edge-triggered flip-flop clocked by rx_fast)
    14.3 1321.8 ^ delaybuf_31_rx_fast/Y (BUFx12f_ASAP7_75t_SL)
    15.0 1366.5 ^ clkbuf_1_1__f_rx_fast_regs/Y (BUFx12f_ASAP7_75t_SL)
                -299.6   slack (VIOLATED)

Repair after the second tree ended at -76.7 ps. Setup repair had hung 40
BUFx2 in a chain on the scan input of ``group_s4_reg[25]``, one load of a
critical net, and then failed on that load. The global route stage removes
such chains (122 buffers in that run) and repairs without buffering.

The worst mission paths start at the delayed coefficient copy
``nonlinear_coef``, which fed the multipliers of all six lanes. Each lane now
takes its own copy of these 60 bits, 300 flops more, and synthesis keeps the
copies apart. The third tree was built on that netlist.

=========================  ===============  ===============
figure (SS, ps)            shared copy      one copy a lane
=========================  ===============  ===============
WNS placed, ideal clocks   -14.4            +6.3
WNS after the tree         -58.5            -23.7
TNS after the tree         -4,986           -107
WNS after repair           -76.7            +6.9
hold after repair, SS/FF   +12.1 / +9.6     +8.9 / +8.3
scan flops                 2,994            3,294
=========================  ===============  ===============

The insertion delay at SS is 370 to 404 ps from the clock pin to the flops,
over the plan's 350 ps. The mux gates alone take 110 ps, since the OR and the
test mux drive 21 fF and 9 fF of wire between them.

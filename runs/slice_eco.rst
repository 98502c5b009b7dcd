Slice routes kept clean, and the slice's ECO
=============================================

Extraction rewrote the routes
-----------------------------

The slice's sign-off run ``slice_signoff`` had failed routing (corner spacing
and minimum area on M2 to M5), DRC (14,686 V1 enclosure markers among
others) and LVS (3 M2 wires missing from the GDS), and the first ECO round
had reopened every net (1.1 million violations). The router itself had
reported none. ``drt::check_drc`` over one window of 20 um by 20 um
(x 0 to 20 um, y 20 to 40 um) read:

==========================================  =======
database                                    markers
==========================================  =======
``route.odb``                               14
``eco.odb`` (extraction, no repair round)   36,509
``final.odb``                               36,510
``route.odb`` after ``extract_parasitics``  36,509
==========================================  =======

The last row is ``route.odb`` with ``extract_parasitics`` run on it in the
same session: OpenROAD's extraction rewrites the wires that it measures,
which its issue tracker describes under "extract_parasitics corrupts the
routing it measures". ``eco`` and ``final`` saved their database after
extracting, and ``final``'s DEF, GDS and SPEF came from that database. Both
stages now write their database and DEF first and extract only for the SPEF
and their reports. ``final.odb`` of the clean flow reads 14 markers in the
same window, as ``route.odb`` does.

The ECO
-------

The ``eco`` stage is now an engineering change on the routed database with
every placed cell locked, and the touched nets alone routed again. Its first
version put a BUFx2 at the pins of ``rate_sel``, ``rx_rst_n``, ``scan_in[0:1]``
and ``scan_out[0:1]`` and a BUFx4 leaf buffer on each of the reset
synchronizer's flops: 8 new cells, 16 nets routed again, no router violation
after 45 minutes on 8 threads (``eco_threads``), most of it in the router's
first iterations over the whole slice.

The whole sign-off run on that database (``signoff run``, not recorded):

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
         note: 10420 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   PASS  clocks       15 of 15 items passed
   FAIL  electrical   16 of 19 items passed
         fail slew/func_25g/SS: 1 pins over; worst eco_port_buffer10525/A 0.3732 ns (at most 0.32)
   FAIL  slack        44 of 51 items passed
         fail hold/func_25g/FF: -0.010781 ns, u_reset_sync/u_sync/stage_reg[0]/QN to u_reset_sync/u_sync/stage_reg[1]/D
         fail hold/shift/SS: -0.028995 ns, scan_in[0] to g_lane[5].u_lane/abs_s4_reg[17]/SI
   SIGNOFF FAIL eq_slice (not signed off): 24 passed; failed: slack, electrical, record

Setup was +9.0 ps at SS in ``func_25g`` (+80.6 ps in ``func_12g5``), the
static drop 0.27%, power 10.83 mW at TT and the worst clock pin slew 44.5 ps
at TT (the reset synchronizer's 126 ps is gone). The three misses came from
the ECO itself:

- ``scan_out[1]``'s buffer stood at the pin, so the scan gate drove the wire
  across the slice into it (373 ps of slew).
- The reset synchronizer's two flops sat on two leaf nets and got a leaf
  buffer each, so the second stage was clocked 11 ps late for hold at FF.
- The first flop of chain 0 stands beside the ``scan_in`` pins, and shift's
  budget (zero input delay at the tester's mean clock arrival) leaves it
  29 ps short of hold at SS and 25 ps at FF. The flow repairs hold in
  ``func_25g`` only.

The second version puts an output's buffer halfway between its driver and
its pin, gives a clock group one leaf buffer on its first pin's leaf net, and
adds two HB4xp67 (about 110 ps at SS and 55 ps at FF) after each
``scan_in`` buffer.

The second version added 11 cells (six port buffers, four HB4xp67 and one
leaf buffer) and routed 19 nets again, with no router violation after
40 minutes on 5 threads. Its whole sign-off run, recorded in
runs/signoff.csv:

.. code-block:: text

   PASS  slack        51 of 51 items passed
   FAIL  electrical   10 of 19 items passed
         fail slew/func_25g/SS: 2 pins over; worst g_lane[2].u_lane/abs_s4_reg[13]/SI 0.5769 ns (at most 0.32),
              eco_port_delay10527/Y 0.5607 ns (at most 0.32)
         fail capacitance/shift/SS: 1 pins over; worst eco_port_delay10527/Y 23.51 fF (at most 23.04)
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL eq_slice (not signed off): 25 passed; failed: electrical

=================================  ===========  ===========  ===========
figure (ns)                        SS           TT           FF
=================================  ===========  ===========  ===========
setup slack, ``func_25g``          +0.008       +0.179       +0.227
setup slack, ``func_12g5``         +0.082       +0.179       +0.228
setup slack, ``shift``             +0.076       +0.110       +0.128
hold slack, every mode             +0.023       +0.013       +0.003
mean clock arrival, rx_fast        0.328        0.253        0.214
=================================  ===========  ===========  ===========

Static drop 0.24% (1.67 mV), power 10.81 mW at TT (2.30 mW in the clock
tree), worst clock pin slew 45.0 ps at TT, port registers within 16 ps of
the mean arrival, utilization 66.7%, no router violation and no DRC marker
outside the 13 rules that stock blocks break too.

The one miss is the ECO's own: the delay cells go where the port buffer
goes, at the pin, and chain 1's first flop stands far from ``scan_in[1]``,
so the last HB4xp67 drives that wire. The next version puts each delay cell
beside the loads it drives; it waits for the next pass, since the slice's
timing views, and so the top's whole build from its clock tree, follow every
change of the slice.

The project's own checks on this slice: the scan shift passes both chains
(1,647 flops each) with no wrong bit, the four-state reset leaves no
control output unknown, the rate switch keeps every phase at 465 ps or more
at SS and 474 ps or more at FF and ends within 3.7 rx_slow cycles, and SLVT
cells are 23.2% of the cells. The clock tree script finds 74.2 ps of skew
(budget 80 ps) and 390.7 ps of insertion at SS (budget 350 ps): the worst
pins are the reset synchronizer's, behind the tree builder's delay chain on
the ungated branch and the ECO's leaf buffer; the mean is 328.2 ps.

.. image:: slice_eco.png

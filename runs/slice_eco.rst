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

Slice sign-off
==============

The routed slice of run ``slice_route`` went through a whole ``signoff run``
in ``func_25g``, ``func_12g5`` and ``shift`` at SS, TT and FF, recorded in
runs/signoff.csv. Its verdict was FAIL, and most of that came from the
pending list. Fourteen checks passed under rows that had been written before
the layout existed, and the tool asks for such rows to go: gatesim, equiv,
structure, crossings, placement, macros, grid, antenna (the kit has no
antenna rules), power, ir, corners, parasitics, sdc, constrained and
exceptions. They were removed.

.. code-block:: text

   SIGNOFF FAIL eq_slice (not signed off): 6 passed; failed: gatesim, equiv,
   structure, crossings, placement, macros, grid, antenna, power, ir, corners,
   parasitics, sdc, constrained, exceptions, record; open: rtl, routing, drc,
   lvs, slack, clocks, electrical

Two misses were mended at once and checked again with ``--only``
(bench, coverage, mutants, rtl, slack, sdc, constrained, exceptions):

- ``rtl`` matched none of the 1,432 registers behind the clock gates, since
  the RTL's gate was a falling-edge flop and the netlist's the kit's ICG,
  whose enable is a latch. The RTL now instantiates the ICG, and the check
  passes.
- ``slack`` in ``shift`` timed ``scan_en`` through the output gate to
  ``scan_out``, with 5 ns of input delay and 5 ns of output delay in a 10 ns
  period (-1.67 ns at SS). The mode now holds ``scan_en`` high by case
  analysis, which is what shifting means.

=================================  ===========  ===========  ===========
figure (ns)                        SS           TT           FF
=================================  ===========  ===========  ===========
setup slack, ``func_25g``          +0.009       +0.199       +0.242
setup slack, ``func_12g5``         +0.112       +0.200       +0.243
hold slack, ``func_25g``           +0.027       +0.016       +0.004
hold slack, ``shift``              -0.118       -0.099       -0.086
mean clock arrival, rx_fast        0.328        0.253        0.215
=================================  ===========  ===========  ===========

Power is 10.8 mW at the default corner (TT), 2.3 mW of it in the clock tree.
The static drop is 1.8 mV (0.26%) over the M6 supply pins, against the plan's
0.5%. The registers on port paths lie within 40 ps of the mean clock
arrival.

Still open, each in the pending list with its figures:

- ``routing`` and ``drc``: the router leaves corner-spacing and minimum-area
  faults on M2 to M5 that it does not check itself, and that the flow's
  DRC deck also reports (V1.M2.EN.2 has 14,686 markers on the 36 windows
  checked). The stock blocks do not show these, so the cause is taken to be
  in this flow's routing set-up, which was not compared with the stock one.
- ``lvs``: 3 wires on M2 are missing from the streamed GDS.
- ``slack``: shift hold from ``rx_rst_n`` to the reset synchronizer's first
  stage, 2 endpoints, which the flow doesn't repair because it times only
  ``func_25g``.
- ``clocks``: the reset synchronizer's two flops see 126 ps of clock slew at
  TT (limit 60).
- ``electrical``: 6 ports have no buffer (``rate_sel``, ``rx_rst_n``, the
  scan ports).

Release 1.2 change: TRAIN_CFG.hold on spare cells
=================================================

``TRAIN_CFG.hold`` (specification, section Coefficient hold) went into
release 1.1's routed top as a metal-only change on its spare cells. The
change is ``eco/hold``: ``change.patch`` (RTL, bench checks, model, store
case), ``mapping.tsv`` and ``setup.tcl``, applied by ``make eco`` to a copy
of the project in ``build/eco/hold``. This record follows the development
runs on the release 1.1 build (``build`` of the release 1.1 clone), of
commits a23b2fc and after.

Mapping
-------

``train_start = start & ~cfg_hold`` gates the three registers that open
training (``train_word``, ``train_first`` and ``training``, which is
``events_status_reg[9]``). ``remaining`` and ``train_onu`` still load on a
held burst, as the RTL change says, so their cones keep their gates. The
hold register's next state and the read back into ``result[28]`` follow
the configuration register beside it (``cfg_mu_abs[3]``).

==========  ======  ==============================================  =========================================
spare       cell    stands for                                      connections
==========  ======  ==============================================  =========================================
spare_18_9  DFFHQN  TRAIN_CFG.hold, QN = ~hold                      CLK clknet_leaf_139_rx_clk_regs,
                                                                    D eco_hold_next, QN u_ahb/u_rx/cfg_hold_reg
spare_15_1  BUF     ~held_word[28], delay for hold in shift         A net3389, Y eco_hold_data_late
spare_18_1  BUF     ~held_word[28], delay for hold in shift         A eco_hold_data_late, Y eco_hold_data_later
spare_19_0  INV     held_word[28]                                   A eco_hold_data_later, Y eco_hold_data
spare_19_3  NOR2    TRAIN_CFG write of a 0                          A eco_hold_data, B _11275_, Y eco_hold_clear
spare_19_7  OR2     power-up reset or a write of a 0                A net1098, B eco_hold_clear, Y eco_hold_reset
spare_19_4  AOI21   hold next state                                 A1 cfg_hold_reg, A2 _11275_,
                                                                    B eco_hold_reset, Y eco_hold_next
spare_19_6  AND2    train_start into launch (train_word)            A net1069, B cfg_hold_reg, Y eco_hold_start
spare_15_2  NAND2   ~train_start into train_first                   A _10232_, B cfg_hold_reg, Y eco_hold_first
spare_15_6  AND2    a preamble and no hold, into training           A _10232_, B cfg_hold_reg,
                                                                    Y eco_hold_training
spare_18_7  OR2     no TRAIN_CFG read, or the hold clear            A _10889_, B cfg_hold_reg, Y eco_hold_read
spare_18_6  AND2    read back of the hold into result[28]           A net3083, B eco_hold_read,
                                                                    Y eco_hold_result
==========  ======  ==============================================  =========================================

Moved pins: ``_13459_/A1`` from net1069 to eco_hold_start, ``_13464_/C``
from net1073 to eco_hold_first, ``_13478_/B1`` from _10232_ to
eco_hold_training and ``_14449_/B`` from net3083 to eco_hold_result. The
24 nets routed again are the 12 new ones, the 8 existing nets of the table,
net1073, and the tie nets ``spare_15_low``, ``spare_18_low`` and
``spare_19_low``. The leaf's arrival at the hold register is 368.6 / 425.8
ps (early / late) at SS and 260.5 / 299.2 ps at FF in ``func_25g``, against
363 to 470 ps and 260 to 340 ps for the registers that it talks to
(``make eco-paths``, flow's extraction).

The first mapping put the data path through one inverter. The hold check
into the register then failed by 28.3 ps at FF in ``shift``, where the
AHB tree that launches ``held_word[28]`` arrives about 114 ps before the
rx leaf. Taking the data after the three hold buffers of its other load
(net3389) and through two spare buffers gave +27.6 ps. A buffer of group 19
was first chosen and could not be reached without a short to a held net;
group 15's was taken instead.

Routing
-------

The first scheme routed the changed nets in a scratch session read from
the DEF, with every other net held as special wiring: 0 violations in the
router, but the sign-off's routing check (``hold_try2``) found 18 markers,
corner spacing on M2 and M3 and end-of-line keep-out on M5, all against
held nets, which the router does not check against special wiring.
Closing the marker spots to the new wiring left shorts at the pins that
the markers sat on. The scheme that stands routes the changed nets in the
edited database among the other nets as they stand, with the detailed
router stopped after its first 3 passes (it routes only unrouted nets in
them), takes only the changed nets' wiring from that session, and checks
the result with the router's own check as the sign-off runs it, closing
each marker on a changed net to the new wiring in the next round:

.. code-block:: text

   round 1: 1 marker on the changed nets (eco_hold_result, M2)
   round 2: 1 marker
   round 3: 0 markers                                 route step 1,664 s

No other net's DEF entry differs from the base's, and the changed nets use
M1 to M5 and V1 to V4 alone (their vias' enclosures on M1).

Sign-off
--------

``signoff run signoff/manama_eq_hold.toml`` in the copy (``hold_try3``,
55 min on 8 threads beside other runs) passed 28 checks, among them
frozen, equiv, rtl, gatesim, bench (18 items), coverage, mutants, slack
(60 items), routing, drc, lvs, ir and goals, and failed two:

* ``levels``: the slice's sign-off had been run on the unpatched RTL, which
  the check reads too. The copy now runs the slice's sign-off itself on the
  patched RTL (``make signoff-eco``); that run ended ``SIGNOFF PASS
  eq_slice``, 27 passed. The ECO's own run was not repeated after it.
* ``record``: the first run had no row in ``runs/signoff.csv``; ``make
  signoff`` runs with ``--record``.

.. code-block:: text

   frozen: base_layers, pins, pin_order, outline, clock_tree (spare_18_9
           excepted), M6, V6, M7, V7, M8, V8, M9: 0 changes
   goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0,
          nets_rerouted 24 (bound 24)
   setup_slack_ns 0.021501, hold_slack_ns 0.002214, cell_area_um2 2351.6,
   power_mw 63.498, synth_cells 13877

New paths
---------

From the hold register, on the flow's extraction, ``make eco-paths``
(before the routing rounds; the routes changed after it, so these figures
are of the first routing):

==========  ======  ======================================  ============================
mode        corner  register to train_word / train_first    into the register (setup,
                    / training / read back, setup, hold     hold)
==========  ======  ======================================  ============================
func_12g5   SS      1427 / 1549 / 1557 / 1527, 286 to 214   1383, 182
func_12g5   FF      1657 / 1719 / 1720 / 1721, 127 to 64    1665, 75
shift       SS      9258 to 9388, 286 to 186                9058, 160
shift       FF      9488 to 9552, 127 to 64                 9352, 27.6
==========  ======  ======================================  ============================

In ``func_25g`` the slack on the end pins (all paths through them) was, at
SS, setup +143.3 (train_word), +321.4 (train_first), +315.2 (training) and
+23.9 ps (``result[28]``, +60.0 ps in the base), and at FF hold +107.2,
+59.1, +52.8 and +43.8 ps; into the register +219.7 ps of setup at SS and
+75.2 ps of hold at FF.

Not done
--------

* ``make eco-paths`` on the sign-off's parasitics of the routes that stand
  was started and cut off; the figures above are of the first routing.
* The one-command ``make signoff`` of commit a23b2fc on a clean clone with
  an empty build folder (12:37:09 to 15:36:13, 2:59:03 under
  ``/usr/bin/time``, 17.1 GB at most) exited 2: ``SIGNOFF PASS`` for the
  slice (27) and the top (29), own checks 8 of 8 on the base and 8 of 8 on
  the changed top, and the change's sign-off 28 passed with ``levels``
  failed as above, which that commit's Makefile did not yet fix. Its
  routing, DRC and LVS passed on the routes that the clean build made. Its
  17 recorded figures of the change are in ``runs/signoff.csv``.
* ``--release`` runs, ``make analyses`` and ``make check-handoff`` on the
  changed top were not run. CI's time on the release commit was not
  measured.

.. image:: eco_hold_region.png

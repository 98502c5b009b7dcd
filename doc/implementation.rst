Manama-EQ implementation
========================

Manama-EQ is implemented in two levels in the ASAP7 kit. The partition
``eq_slice`` is synthesized, placed and abstracted on its own, and the top
``manama_eq`` places four copies of that abstract beside its own logic and the
two coefficient SRAMs. Both levels are timed at the slow corner (SS) in the
mode ``func_25g`` against the constraints of that mode. This manual gives the
flow, the floorplan of each level, the clocking plan, the power grid, and the
sizes and margins with the measurements that they come from. Figures are at
``LINEAR_TAPS`` = 3, the package's value, unless stated.

Flow
----

The flow drives Yosys and OpenROAD directly. Each level has a setup with its
settings by stage, and a script for each stage that differs between the
levels (floorplan, pins, macros, power grid, clock tree, ECO). The stages that
are the same for both levels are shared. Every stage reads the database of
the stage before it and saves its own, so a run starts again from the last
stage whose inputs changed.

A stage is redone when the hash of its inputs changes, and not when a date
does. The inputs are the stage's script and the shared procedures, the
setup values that these name, the constraints for a timed stage, the RTL for
synthesis, the abstract of the slice for the top, the tool version, and the
hash of the stage before. Kit files are taken as fixed. OpenROAD runs with
8 threads.

==============  ===========================================================
stage           work
==============  ===========================================================
synth           Yosys synthesis to the kit's cells
scan            every DFFHQN replaced by the SDFH of the same drive and Vt
floorplan       die, core, rows and tracks from the measured cell area
macros          slices and SRAMs placed, with halos (top only)
pins            pins placed by edge and order
taps            tap cells, which serve as end caps in ASAP7
pdn             power grid and global connections
global_place    timing-driven global placement
resize          design repair, then setup repair with ideal clocks
detail_place    legalization and mirroring
report          timing, cell counts, routability estimate and a picture
abstract        LEF of the placed slice, Liberty at SS, TT and FF
check           the checks that CI needs, on a chosen database
==============  ===========================================================

Scan stitching, the clock tree, routing and the ECO follow ``detail_place``
in the same chain. Their stage names are reserved and each level has a clock
tree and an ECO script that stops with an error until that stage is written.

==========================  ==================================================
make target                 result
==========================  ==================================================
``make``                    both levels through placement, reports and checks
``make eq_slice``           the slice, its reports, its abstract and checks
``make manama_eq``          the top, its reports and checks
``make LEVEL-STAGE``        one stage and the stages before it
``make redo-LEVEL-STAGE``   one stage again, though nothing changed
``make ci-place``           the slice through global placement, then checks
``make check-floorplan``    the floorplan checks of both levels
``make sweep``              synthesis of both levels at every allowed L
==========================  ==================================================

The target ``ci-place`` fails on an unconstrained endpoint, on a constraint
that matches nothing, on an illegal macro placement and on an unconnected
supply pin. It then runs the floorplan check of the slice, which fails on a
miss against the targets in this manual (utilization, pin edges and order,
layers, taps within 30 um, scan chain count, and for the top the outline,
channels, macro orientation, halos and pin placement around the SRAMs).

Synthesis
---------

Each level is synthesized flat, with hierarchical names joined by ``/``. The
slice is synthesized alone and the top with ``eq_slice`` as a black box. The
clock gate and clock mux are read in their cell-level versions, in which the
gate is one ``ICGx1_ASAP7_75t_R`` (``u_icg``) and the mux's output gates are
kit cells. The kit has no two-input mux, so ``u_test_mux`` is an
``AO22x2_ASAP7_75t_L`` with its own inverter ``u_test_inv`` on
``test_mode``.

The generic synthesis runs without ABC and without an adder map. Flops are
mapped from the LVT library with ``DFFHQx4`` and ``DFFLQx4`` excluded, since
they have no scan twin. ABC then maps the logic with its delay script at the
rx_fast period of 964.5 ps, on the SS libraries of LVT, RVT and SLVT. The
platform's exclusions (the ``xp`` and ``x1p`` sizes, scan flops and clock
gates) hold in every stage.

A register is named after the signal that it holds in its own module, as
``name_reg[index]``. The clock and reset wrappers are kept apart until the
mapping is done, so that the last stage of a synchronizer is
``stage_reg[1]`` and the enables of the mux are ``en_fast_reg`` and
``en_slow_reg``, not the names of the ports they drive.

The counts at each allowed ``LINEAR_TAPS`` are in the run records. At L = 3
the slice has 49,968 cells, of which 3,005 are flops, in 6,229 um2, and the
top has 13,757 cells of its own with 2,908 flops.

Scan flops
----------

The scan stage swaps every ``DFFHQNx1`` to ``x3`` for the ``SDFHx1`` to
``x3`` of the same Vt, under the same instance name, with ``SE`` on
``scan_en``. The flops under ``u_clock_mux`` and the first stage of every
synchronizer stay plain, so that no chain passes through them. Falling-edge
flops (the mux enables) are not swapped.

Until the chains are stitched, the ``SI`` pin of each scan flop is held on its
own ``QN``. That adds the same load as a chain and needs no tie cells, where a
tie to a constant would have put one net on 2,994 pins.

=========  ==========  ===========  =========================================
level      scan flops  plain flops  kept plain
=========  ==========  ===========  =========================================
eq_slice   2,994       11           8 in the mux, 1 synchronizer, 2 falling
manama_eq  2,885       23           8 in the mux, 13 synchronizers, 2 falling
=========  ==========  ===========  =========================================

Slice floorplan
---------------

The core of the slice is sized from the cell area after scan replacement, at a
utilization of 62%. Synthesis buffers are removed first, and repair puts back
what placement needs. At L = 3 the cells take 6,232 um2, so the core is
10,051 um2.

The width of the core is chosen so that four slices stacked north to south,
with the top's columns and channels, make the top's 3:2 outline. With the
slice core w wide and A in area, the top is w + C wide and 4A/w + V tall,
where C = 63.7 um is the width of the top's columns and margins with the
slice's own margins, and V = 16.6 um is the height of the top's three
channels, margins and halos with the slices' margins. Setting the width to
1.5 times the height gives

.. code-block:: text

   w^2 + (C - 1.5 V) w - 6 A = 0,   w = 226.9 um,   A / w = 44.3 um

The height is then rounded up to whole rows, and the width to whole sites at
that height.

====================  ==================================
quantity              value
====================  ==================================
core                  225.612 x 44.550 um, 165 rows
margin to the die     0.540 um each side
die                   226.692 x 45.630 um
tap cells             751, and 330 at the row ends
routing layers        M1 to M6 are the slice's, signals on M2 to M6
====================  ==================================

=====  ==========================================================  ======
edge   pins                                                        layer
=====  ==========================================================  ======
west   ``win_sample`` in sample order from the north, then         M4
       ``win_valid``. ``rx_fast``, ``rx_slow``, ``scan_clk``,
       ``rx_rst_n``, ``rate_sel`` and ``rate_ack`` in a 4 um band
       at the middle of the edge
east   ``coef_value``, ``train_symbol``, ``train_en``,             M4
       ``cfg_target``, ``cfg_soft_shift``, ``soft_value``,
       ``soft_valid``, ``grad_sum``, ``grad_valid``, each in one
       group, from the north
south  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``       M5
=====  ==========================================================  ======

The abstract of the slice closes M1 to M6 over its whole area, so that the
top crosses a slice on M7 alone.

Top floorplan
-------------

The four slices are stacked north to south in the centre of the top, slice 0
to the north, between a west column and an east column. All slices are in
R0 with a halo of 1 um. The two SRAMs sit in the north-east corner of the
core in R0, side by side, with their pins facing west, a halo of 2 um and a
gap of 8 um for the pins of the eastern one.

The channels between the slices carry the nets between the west column and
the rest of the top, because the slices are closed to the top below M7. The
flow counts these nets in the synthesized netlist (43 at L = 3) and shares
them over the three channels and the two bands beyond the stack. Each takes
its share on M4 and M6 at half use, between the halos of the two slices, and
is rounded up to whole rows.

The west column holds the ADC capture and window registers, with the clock
mux and reset synchronizer. Its cells (219 um2) at 30% over the height of
the stack need 3.8 um, so the minimum of 5 um applies. The east column holds
a strip of 12 um along the slices for their port registers, then the SRAM
pair with its gap and the western halo.

===================  =======================================================
quantity             value
===================  =======================================================
channel              2 x 1.0 um halo + 0.49 um for 9 nets, rounded to 2.70 um
west column          5.022 um
east column          12 + 2 + 2 x 16.72 + 8 = 55.44 um
core                 287.172 x 192.780 um, margin 1.080 um
die                  289.332 x 194.940 um, 1.48 to 1
slices               x 6.102 um, y 147.15, 98.82, 50.49 and 2.16 um
SRAMs                ``u_bank_0`` at (246.780, 109.620), ``u_bank_1`` at
                     (271.512, 109.620)
top cells            1,989 um2 on 8,144 um2 left free, 24%
===================  =======================================================

=====  =================================================================  =====
edge   pins                                                               layer
=====  =================================================================  =====
west   ``adc_sample`` beside the slice that takes each symbol, symbol 0   M4
       to the north. ``rx_fast``, ``rx_slow``, ``scan_clk``,
       ``rx_rst_n`` and ``adc_burst`` in the channel between slices 1
       and 2, at the middle of the edge
north  ``mac_*``, ``hclk``, ``hresetn`` and ``ahb_*``, west of the SRAMs  M5
east   ``ldpc_soft`` in symbol order from the north, then ``ldpc_valid``  M4
       south of the SRAMs
south  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``              M5
=====  =================================================================  =====

The top routes its signals on M2 to M7 and keeps M8 and M9 for power.

Clocking plan
-------------

Each level has its own clock mux, which selects ``rx_fast`` or ``rx_slow``
through its AND-OR gates and then ``scan_clk`` in test mode. The slice's clock
pins sit at the middle of its west edge, and the top's clock pins at the
middle of its own west edge, level with the channel between slices 1 and 2,
so that the top's trunk to the four slices is short and even. Clock gates
are the ``eq_clock_gate`` instances of the RTL, two in each slice
(``u_datapath_gate`` and ``u_gradient_gate``) and two in the LMS engine of
the top (``u_lms/u_gradient_gate`` and ``u_lms/u_sum_gate``).

Clocks are ideal up to detailed placement. The clock tree stage will build
each level's tree from the output of its mux, the slice's inside its
abstract, and the top's balanced to the clock latency that the slice's timing
view gives. The mux cells stay in the case analysis of each mode (the
``B`` pins of ``u_fast_and`` and ``u_slow_and``, and ``test_mode``).

Power grid
----------

Both levels have rails on M1 and M2 under the rows and straps on M5 (0.12 um
every 5.4 um) and M6 (0.288 um every 5.4 um). The slice's M6 straps are its
supply pins. The top adds M7 straps of 0.544 um every 10.8 um, which cross the
slices and land on their M6 pins, and M8 and M9 straps of 1.6 um every
21.6 um, which carry power alone. The top's supply pins are its M9 straps.
The SRAMs' supply pins on M4 are joined by the core's M5 straps.

The vias between M6 and M7 use a cut pitch of 0.34 by 0.08 um and those
between M8 and M9 a pitch of 0.114 um, because the default via arrays break
the cut spacing rules there. M8 and M9 have no resistance in the platform, so
a drop analysis must give them ``set_layer_rc`` first.

Timing setup
------------

Placement and repair are timed with the SS libraries of all three Vt
flavours, the platform's wire estimates, and the mode's constraints
(``func_25g``) for the level. The derates of 0.95 early and 1.05 late on cells
and nets and the setup uncertainty of 30 ps come with the constraints, and
the flow sets the same derates again. The slice's timing views are written
without input drivers, each corner in an OpenROAD session of its own, so that
a view carries that corner's delays alone. The top is placed with the SS
view.

======================  ========  ========  ==========  ===========
level                   WNS (ps)  TNS (ps)  cells       utilization
======================  ========  ========  ==========  ===========
eq_slice, placed        -16.1     -183.0    58,682      71.7%
manama_eq, placed       0         0         13,545      own cells
======================  ========  ========  ==========  ===========

The slice's target is a placed WNS no worse than -48 ps. Its worst path runs
from the delayed coefficient copy ``nonlinear_coef``, which feeds all six
lanes through four buffers, to a grouped product register of stage S4,
through 33 levels of logic. The top's worst setup slack is +163 ps. Hold
slack is not judged before the clock tree.

Open items
----------

Scan stitching, the clock tree, hold repair, routing and the fast corner come
in later stages. The ``scan_en`` net is not buffered yet, because case
analysis holds it in the functional mode, so its tree comes with the chains. The global route in the report stage is an estimate that is
not kept, and detailed routing has not been run, so no DRC count exists
yet. The top is timed with the slice's placed view, whose clocks are ideal.

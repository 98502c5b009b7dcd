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

The flow drives Yosys and OpenROAD directly. Each level has three settings
files in ``flow/LEVEL``: ``setup.tcl`` with its settings by stage,
``clock.tcl`` with its clock-tree plan (the mux cells and their placement,
root, leaf and macro buffers, balancing, the port-register move, the scan
stitching after the tree, and the hold repair of the tree stages), and
``eco.tcl`` with the settings of its engineering change; ``flow.py`` and
every stage read the three in that order. A level also has a script for each
stage that differs between the levels (floorplan, pins, macros, power grid).
The stages that are the same for both levels are shared, in ``flow/lib``. Every stage reads the database of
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
resize          a buffer at every port, buffer trees on ``test_mode`` and
                ``scan_en``, spare cells, design repair, then setup repair
                with ideal clocks
detail_place    legalization and mirroring
scan_chains     scan chains stitched by location, lockup latches, gates
clock           clock mux cells placed and fixed, clock tree, scan chains
                stitched again in the tree's order (top), then setup and
                hold repair at SS and FF in ``func_25g``
clock_hold      hold repair in ``shift``, ``func_12g5`` and ``func_25g``,
                one session a mode
groute          global route, then repair against the routed estimate
groute_hold     hold repair of each mode again, on the routed estimate
route           detailed route
eco             on the extracted routes, cells of paths within 15 ps of
                a setup miss swapped to SLVT (top), a repeater on each
                net within 10% of the slew limit, hold buffers ahead of
                each endpoint within 5 ps of a hold miss in any mode
                (top), and leaf buffers for listed clock pins, with the
                changed nets routed again
final           filler and decap cells, extraction, netlist, SPEF, DEF
report          timing, cell counts, routability estimate and a picture
abstract        LEF of the slice, Liberty at SS, TT and FF, one session each
check           the checks that CI needs, on a chosen database
gds             GDS streamed from the DEF with the cells' and slice's layouts
handoff         pin order and the resolved SDC of each mode
==============  ===========================================================

The stages from ``clock`` on time the slow (SS) and fast (FF) corners
together in one session, and leave ``scan_en`` free, so that the scan paths
get hold repair with the mission paths. The constraints of one mode can't be
replaced in an OpenSTA session once its ports have delays with a reference
pin, so ``clock_hold`` and ``groute_hold`` run once for each mode, each
session on the database of the one before: ``shift`` first, where the rx
and hclk registers share ``scan_clk``, then ``func_12g5``, then
``func_25g``, whose setup binds. Each session repairs setup without
removing buffers, so that the hold buffers of an earlier mode stay, then
repairs hold at both corners with a margin of 10 ps. After the global
route the top keeps 10 ps as well: over release 1.0's 2,998 endpoints with
hold buffers, the estimate's hold slack at FF less the extracted one had a
mean of +1.3 ps and a deviation of 4.6 ps (run ``top_hold_sources``), and
the top's ECO stage repairs what the routed wires still take back, on the
extracted routes in every mode. Release 1.0 kept 25 ps there, which put
2,966 hold buffers on paths that had slack. ``report``,
``abstract`` and ``handoff`` load one corner. The thread count of each stage is pinned in the
setup (8, and 10 for ``route`` and ``eco``).

==========================  ==================================================
make target                 result
==========================  ==================================================
``make``                    both levels to GDS, with reports and checks
``make eq_slice``           the slice, its reports, abstract, GDS and checks
``make manama_eq``          the top, its reports, abstract, GDS and checks
``make handoff``            the hand-off views of both levels
``make check-handoff``      the hand-off views checked against each level
``make analyses``           the specification's analyses on the built levels
``make signoff``            both levels, the sign-off and the own checks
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
tie to a constant would have put one net on 3,294 pins.

The ``scan_chains`` stage stitches the placed flops. The slice's flops are
split by x into a west and an east half, one chain each, and each half is
walked in columns 10 um wide, up one column and down the next. The top's
flops are split by y into eight segments from north to south, and segment k
feeds slice k/2, chain k mod 2, so that the northern segments hand over to
the northern slices. Within a segment the flops are grouped by clock tree
(``hclk`` behind its test mux, or the rx clock behind ``u_clock_mux``, each
through its clock gates), so that a segment changes tree once at most, and
at the top by clock gate within each tree (``scan_order_by_gate``).

At the top, the clock stage stitches each run of a chain (the flops between
two lockup latches, which share one tree) again once the tree is built
(``clock_scan_reorder``, ``flow/lib/scan_reorder.tcl``): in the order of
each flop's clock path from the tree's root to its leaf, and along a snake
of 10 um columns within a leaf. Scan neighbours then share their leaf or a
deep branch, whose delay the hold check counts once. Release 1.0's tree
stage put 595 hold buffers on scan paths; with the stitching, 40 (run
``top_hold_recovery``). The runs keep their flops, ends and lockup latches,
and the chains their lengths.

Each change of tree gets a lockup latch (``DLLx1``, open while the launching
clock is low) on the clock of the flop before it, and so does each handover
from a top segment to a slice chain. The end of every slice chain and every
top segment passes through an ``AND2`` with ``scan_en``, so that ``scan_out``
and a slice's ``scan_in`` are low outside shift. Because ``SDFH`` has only
``QN``, a chain inverts at every flop.

=========  ======  =====================================  =======
level      chains  flops in each                          lockups
=========  ======  =====================================  =======
eq_slice   2       1,647                                   0
manama_eq  8       360 or 361 in the top segment, then     13
                   1,647 in the slice chain
=========  ======  =====================================  =======

The stitching report (``reports/scan_chains.txt``) gives each chain's length.
The chains are flushed by the scan shift simulation.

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

=====  ===================================================================  =====
edge   pins                                                                 layer
=====  ===================================================================  =====
west   ``adc_sample`` beside the slice that takes each symbol, symbol 0     M4
       to the north. ``rx_fast``, ``rx_slow``, ``scan_clk``,
       ``rx_rst_n`` and ``adc_burst`` in the channel between slices 1
       and 2, at the middle of the edge
north  ``mac_*``, then ``hclk``, ``hresetn`` and ``ahb_*``, from x =        M5
       225.6 to 239.4 um, above the column between the slices and the
       SRAMs
east   ``ldpc_soft`` in symbol order from the north, then ``ldpc_valid``    M4
       south of the SRAMs
south  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``                M5
=====  ===================================================================  =====

The MAC and AHB pins stand together at the east end of the north edge,
above the column between the slices and the SRAMs, where the sequencer and
the AHB slave are placed south of the SRAMs. Spread along the edge, the MAC
pins drew their input registers into the narrow strip above ``u_slice_0``,
where the clock tree reached them through long leaf wires: those registers
were clocked up to 100 ps after the mean of the port registers, and their
inputs needed up to 20 hold buffers. With the AHB pins 100 um west of the
MAC pins, the AHB outputs needed chains of ten wire buffers each and missed
setup by 881 ps before the global route's repair.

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

Clocks are ideal up to detailed placement. The mux cells stay in the case
analysis of each mode (the ``B`` pins of ``u_fast_and`` and ``u_slow_and``,
and ``test_mode``).

The ``clock`` stage places each mux's gates and enable flops together at the
mean position of the three clock pins, and fixes them before the tree is
built. Placed by their loads, the top's ``u_test_mux`` stood 205 um east of
``u_rate_or``, so the OR gate drove that wire and the tree builder's wire
repair put a buffer on it (``wire2075``, about 75 ps). In the slice the test
mux stood in the middle of the slice for the same reason. The tree builder
puts its root buffer at the centre of the sinks, so a BUFx12f beside the
mux (``clock_mux_drive``) takes over the wire from the AO22 after the tree
is built. It delays every register behind the mux alike.

Clock trees
-----------

The ``clock`` stage first sizes the mux gates and the clock gates up to SLVT
cells of the same pins (AND2x4, OR2x4, AO22x2, ICGx4), since the RTL
instantiates them at the smallest drive. The tree builder then works on SLVT
buffers (BUFx4, BUFx8 and BUFx12f, with BUFx12f at the root) on a wire
estimate of M5, whose resistance is about a third of the platform's clock
wire figure. It balances every sink of a clock, which puts a delay chain in
front of the mux's own synchronizers and enable flops on the raw clocks. The
stage takes that chain out again, because those flops time the enables
against the raw clock at the mux gates. The tree builder also gives each
clock pin's net to the mux gates a root buffer and a branch buffer, though
the gates stand beside the pins; the two put about 30 ps at SS ahead of
every register behind the mux (on the slice's placement estimate, 31.6 ps at
every branch's mean and maximum). Where those buffers clock nothing but
the mux gates, the stage connects the gates to the pin's net again and takes
the buffers out; at the top, ``scan_clk``'s buffers also clock the AHB
registers' test clock mux, and stay as the tree builder balanced them. The mux's flops keep their own
tree, which clocks them after the gates, so that their enables change later
in the low phase at the gates.

At the top, the slices' clock pins are taken off the raw clocks' nets before
the tree is built, like the SRAM clock pins. Given the slices as sinks, the
tree builder would either take their timing views' clock arcs for insertion
delay or, told to ignore insertion delays (``-no_insertion_delay``), leave
the top's own clock gates unbalanced: a first top tree built that way clocked
the registers behind ``u_lms/u_gradient_gate`` 240 ps after the ungated ones,
with hold misses of 163 ps and more hold buffers than repair may insert. The
tree builder now balances the top's clock gates by their insertion delay, and
each raw clock (``rx_fast``, ``rx_slow``, ``scan_clk``) then gets a trunk of
its own to the slices: a BUFx12f on the clock's net west of the slices' pins,
at their mean height, and a BUFx4 beside each slice's pin. Either the root of
the top's own rx tree or the three trunks are then delayed, one BUFx4 of
about 20 ps at a time, until the mean arrival at the top's registers is
within 10 ps of the mean arrival at the slices' registers, which is the
arrival at the slices' clock pins plus the mean latency inside the slice that
the slice's abstract stage writes beside its SS view
(``eq_slice_ss_latency.txt``). The SRAM clock pins are taken off before the
tree is built, since the tree builder would clock them on a macro tree well
ahead of the registers. Each is then driven by a BUFx12f beside the pin,
which hangs four levels above the leaf of the nearest register of its own
tree. The SRAMs are therefore clocked early, which spares hold buffers on
their inputs (each input needs 50 ps of hold) and costs setup slack that the
SRAM inputs have (about 600 ps at SS). Release 1.0 hung a BUFx4 two levels
up, and its tree stage put 304 hold buffers on the SRAM inputs; now 2 (run
``top_hold_recovery``).

The sign-off holds the top's registers on port paths within 5% of the
period (48 ps) of their own mean. After the tree, such a register clocked
more than 30 ps after that mean, on the placement estimate, is moved to the
nearest leaf net of the same tree within 60 um whose registers are clocked
within 15 ps of the mean, eight moved registers to a leaf at most. The
registers that face the slices' data pins are held within 40 ps of the mean
of all port registers in the same way, for the spread across the
hierarchy. The test pins and ``scan_in``, held in every mode, count for no
port path.

Spare cells
-----------

Both levels carry spare cells for metal-only changes after release. A group
holds INVx2, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AND2x2, OR2x2,
XOR2x1 and DFFHQNx1 (all RVT) with a TIELOx1 that ties every input low.
The groups stand on a grid over the core (16 by 3 in the slice, 18 by 12
at the top, where no group goes under a slice or an SRAM), so that a
change finds a group within about 10 um in the slice and within the top's
columns and channels. They are placed in the ``resize`` stage after global
placement and marked do-not-touch, so that no repair takes or resizes them,
except the flop, since the tree builder stops on a do-not-touch flop. The
flop's clock is tied low, so it is no sink of any tree. Spare cells count
in utilization. The hand-off views list each by name, master and place.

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

========================  ========  ========  ==========  ===========
level                     WNS (ps)  TNS (ps)  cells       utilization
========================  ========  ========  ==========  ===========
eq_slice, placed          +6.3      0         -           -
eq_slice, routed          +8.5      0         52,963      66.7%
manama_eq, placed         0         0         13,545      own cells
manama_eq, global route   -12.4     -12.4     -           own cells
manama_eq, routed         -26.0     -41.9     16,908      own cells
========================  ========  ========  ==========  ===========

The slice's placed figure is that of one coefficient copy a lane (run
``slice_clock_tree``), and its routed figure is the sign-off tool's on the
extracted routes after the ECO (run ``slice_eco``). The slice's worst paths
run from a lane's coefficient copy through 33 levels of logic to a grouped
product register of stage S4. The top's figures at the global route (after
repair) and routed are the flow's own, on the slices' routed views (run
``top_route``, second pass); the sign-off tool's figures of the routed top
stand in that record.

Timing exceptions
-----------------

Every exception of both levels is a bound on a crossing into or out of a
two-flop synchronizer, or on a handshake whose data is held until the other
side has taken it. Each carries its reason as a comment above it in the SDC.
Those that lie inside one clock, and the argument that makes each safe:

- Slice, functional modes (and ``rate_sel`` in shift): at most 482 ps and no
  hold check from ``rate_sel`` and ``rx_rst_n``. Both end in two-flop
  synchronizers (the clock mux's select stages and ``u_reset_sync``), which
  the sign-off crossings check proves under their ``[[crossing]]`` entries.
- Slice, every mode: at most 482 ps and no hold check to ``rate_ack``, the
  slow leg's enable, which the top takes into a two-flop synchronizer on
  ``hclk`` (the top's crossings entry for ``u_slice_*.rate_ack``).
- Slice, shift: no hold check from ``rx_rst_n`` to the reset synchronizer's
  first stage (``u_reset_sync/u_sync/stage_reg[0]``). ``eq_reset_sync``
  drives the resets from ``test_mode ? ~reset_n_in : ~reset_n_sync`` and uses
  the synchronizer's output nowhere else, so with ``test_mode`` held at 1 its
  stages reach no register. The sign-off rtl check proves the netlist equal
  to that RTL.
- Top, functional modes: at most one period and no hold check from
  ``rx_rst_n`` and ``hresetn``, each of which ends in a two-flop reset
  synchronizer (crossings, scheme ``reset``).

The top's ``scan_out`` pins come straight from the slices' ``scan_out``
pins, which the slices' scan-out gates hold low while ``scan_en`` is low.
The specification budgets them in shift alone, so the functional modes give
them no budget, as the slice's do. The slice's timing view carries no logic
function, so the top's timer cannot see the constant, and counts them as
unconstrained endpoints (a listed miss).

The other exceptions lie between clocks (``hclk`` and the rx clocks, and in
shift ``scan_clk`` and the rx clocks) and each names its synchronizer or
handshake in its comment.

Measurements
------------

The sign-off runs time the top with the slice's Liberty view, so they see no
path inside a slice, and they count clock latency and skew over the registers
of one level at a time. Three scripts measure what that leaves out. They read
the results of each level under ``build/`` and are run from the project root.
Each exits with 0 on a pass, 1 on a miss against a budget, and 2 when it
cannot measure, which includes a missing file, a session that fails, a
constraint that matches nothing and a result line that it cannot read.
OpenROAD and OpenSTA run with 4 threads, and every session has a log beside
the results.

====================================  ===========================================  =====================
command                               measures                                     results
====================================  ===========================================  =====================
``python3 scripts/flat_timing.py``    setup and hold of the flat design            ``build/flat_timing``
``python3 scripts/clock_tree.py``     clock insertion delay, skew and the spread   ``build/clock_tree``
                                      of the port registers
``python3 scripts/slvt_share.py``     threshold voltage shares of each netlist     printed
====================================  ===========================================  =====================

==================================================================  ==========
budget                                                              limit
==================================================================  ==========
setup and hold slack of the flat design, every mode, SS and FF      0 ps
insertion delay, slice clock pin to a slice flop                    350 ps
insertion delay, top clock pin to any flop, through the slices      600 ps
skew among the flops of a slice                                     80 ps
spread of the port registers across the hierarchy                   100 ps
SLVT cells among the standard cells of a level                      32%
==================================================================  ==========

Flat timing
~~~~~~~~~~~

The top's ``final.v`` and the slice's ``final.v`` are read as one
hierarchical netlist, linked as ``manama_eq``, with the slice as a module and
not as its timing view. The parasitics are joined first by
``scripts/flat_spef.py`` into ``build/flat/manama_eq.spef``, which holds the
top's nets and four copies of the slice's under ``u_slice_0`` to
``u_slice_3``. A net that crosses a slice boundary is written as one network
from the top's part and the slice's part, joined at the slice pin. OpenSTA
loses the far part of such a net when each level's SPEF is read on its own
with ``read_spef -path``, so the flat analysis never reads them that way.

Each mode is timed at SS and at FF, one corner in a session, against the
top's constraints of that mode with clocks propagated. The top's
constraints hold the legs of the top's clock mux alone, so the script gives
the mux of every slice the same values. A driver with loads and no
parasitics stops the run. ``summary.csv`` has the worst slack and the total
negative slack of setup and hold for each mode and corner, and
``crossings.csv`` the worst paths that enter or leave a slice, with the
partition at each end. Full path reports are written beside them. A slack
below 0 ps is a miss, and ``--margin`` raises that limit.

Clock tree
~~~~~~~~~~

The latency of a register is the arrival of its active clock edge, counted
from the clock port, midway between the early and the late arrival under the
mode's derates, as the sign-off tool counts it. It includes the
port's input driver. The registers measured are the flops and latches behind
the clock muxes. The mux's own flops run on the raw pin clocks and are left
out, as are the clock gates and the pins of macros. Skew is the difference
between the latest and the earliest register on one clock.

Each level is measured alone at SS in every mode, from ``final.odb`` with its
``final.spef``, or with ``--stage clock`` from ``clock.odb`` with the
placement estimate and the clock wire layer of the level's setup. The top is
read with the slice's SS view. The slice is held to its insertion delay and
skew budgets, and the top's own registers to the top's insertion delay. A
register whose clock path holds no buffer or inverter means that the tree is
missing, and the script then stops with 2, as it does on every database
before the clock tree stage.

The flat design of the timing script is measured at SS and FF in every mode.
The port registers are the registers that launch or capture a path through a
data port of a slice, on either side of the boundary. The clock, reset and
rate handshake ports are left out because they end in synchronizers, and the
test ports because they hold one value or run at the shift period. The
spread of the port registers' latencies is taken over the top and all four
slices for each clock. The figures of the top and of each slice are listed
too, and all of them go to ``summary.csv``. The specification sets the skew
targets (80 ps within a slice, 100 ps across the hierarchy) in the two
functional modes, so the script prints the ``shift`` figures without
holding them to those budgets. The insertion delay budgets hold in every
mode.

SLVT share
~~~~~~~~~~

Cells are counted by the threshold voltage in their names in each level's
``final.v``. Tap, filler and decap cells and the macros are left out, and a
cell without a threshold voltage in its name stops the count. The limit is
the level's ``slvt_limit``.

Routing
-------

``groute`` first takes out the chains of buffers that setup repair strings
along a side load of a critical net, then routes on the level's signal
layers with a layer adjustment of 0.25 (25% of each layer kept back), and
repairs against the routed estimate. Release 1.0's top kept 15% back, since
with 25% the incremental route after its 2,966 hold buffers of the repair
overflowed at slice 0's north-east corner; with the hold margin set from the
estimate's spread, the repair puts in a few dozen and no gcell overflows
(run ``top_hold_recovery``). Both levels repair setup without buffering, by sizing and
cloning. The top's repair also inserts no buffer for wire length alone
(``-max_wire_length 1000``), because such buffers over the slices could not
be legalized: the slices leave the rows only their channels. The top puts a
buffer at each port that meets logic (the rule of the ``eco`` stage below)
before its global route, so that the router takes them with the rest.
``route`` runs the detailed router on the saved guides and writes the count
of its violations.

``eco`` is an engineering change on the routed database. A session of its
own extracts the routes and lists two kinds of work: the cells of paths
within 15 ps of a setup miss at SS (top only), which move to their SLVT
twins with the same footprint and pins, and the signal pins whose slew comes
within 10% of the libraries' 320 ps limit at SS. Each such net gets a BUFx4
repeater halfway between its driver and those loads, or at the nearest
point along that line that stands 3 um off every macro. Where the whole
line lies beside a macro, as with the top's ``cfg_target`` bits along the
slices' east edges, the driver moves to its SLVT twin instead. The register clock
pins that a level lists share one leaf buffer, which stands halfway between
their leaf's driver and them. On the slice that is the reset synchronizer,
which stands at the west edge beside its reset pin while the other
registers of its leaf stand 150 um east. Placed at the two flops, the
buffer came 80 ps later at FF behind the long wire ahead of it and cost the
synchronizer's scan input 16.8 ps of hold. On the top, sessions of their
own list, for each of ``shift``, ``func_12g5`` and ``func_25g``, the
endpoints within 5 ps of a hold miss at SS or FF on the paths session's
extraction, and each gets a chain of BUFx2 hold buffers (about 11 ps each at
FF) at its own cell, shortened where the chain would cost more than half of
the endpoint's setup slack at SS (about 30 ps a buffer). Every cell already placed is
locked while the new cells are legalized, and only the nets whose pins
changed lose their wires before an incremental global route and a detailed
route. On the top the incremental detailed route stopped twice with
DRT-1231 on a scan enable pin of a net that the ECO had not touched, so
the top's ECO clears every wire after the incremental global route and
routes all nets again on the kept guides (38 minutes on 10 threads).

OpenROAD's parasitic extraction rewrites the wires that it measures (its
issue "extract_parasitics corrupts the routing it measures"). A slice
database saved after an extraction showed 36,509 rule markers in a 20 um by
20 um window where the routed database showed 14, and the earlier sign-off
run of the slice, its routing and DRC misses and the first ECO round's
million violations all came from such a database. No stage now saves a
database after extracting it: ``eco`` and ``final`` write their database,
netlist and DEF first and extract only for their SPEF and reports. ``final``
places filler and decap cells of all three Vt flavours, and writes the
netlist without them, the DEF and the SPEF.

The slice routes on M2 to M6 with M1 for pin access, and the top on M2 to
M7. The run records give the figures of each level.

Hand-off views
--------------

``make handoff`` gathers the views of both levels in ``build/handoff``: the
GDS, the routed netlist, a LEF abstract, Liberty at SS, TT and FF, a SPEF
for each corner, the SDC of each mode as the routed level resolves it at
SS, the pin list and the spare cells with their places. One abstract stage
serves both levels. It closes every layer up to the level's top signal
layer (M6 for the slice, M7 for the top) and makes the top's M8 and M9
straps its supply pins. Each corner's Liberty comes from a session of its
own, from the functional constraints read with ``TIMING_MODEL`` set, so
that no input driver and no output load goes into an arc and both legs of
the rate mux stay live. The mean clock arrival at the registers is written
beside each view, for the parent's tree. ``make check-handoff``
(``scripts/check_handoff.py``) checks that every view exists, that the LEF
pins match the netlist's ports, and that each corner's Liberty times one
port of each interface within 2% of the level's own timing. The hand-off
notes for the chip team are in the hand-off manual.

Open items
----------

Each open item stands in the README with its figures, and the records
``slice_release`` and ``top_release`` give the figures of the release
build. Both levels are signed off; the slice's insertion delay is 332.6 ps
against 350 ps. The 25 ps of hold margin after the top's global route
brought the top's hold buffers to 5,595.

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

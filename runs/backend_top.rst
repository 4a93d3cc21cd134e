Top back end
============

The top was placed, stitched, given its clock tree, routed and merged to GDS on the routed partition's views at
commit 1fd7db7 (run r2). Synthesis of the top gave 6,498 cells with 1,910 registers.

Placement
---------

The CI placements (runs t1 to t3) spread each port's tap saver over the region beside its banks, and the paths
between the AXI registers and the far ports' savers crossed most of the die. Synthesis names only the registers, so
every unnamed gate had been placed outside the regions. Each gate now joins the group of its fan-in cone, each saver is
fenced over its partition's tap pins beside its tap store (37.8 x 16.2 um), the history logic sits between the banks
and the history pins, and the AXI registers take a 120 um wide region at the middle of the north band. No RTL change
was needed. Paths into and out of the partitions were also judged with the partitions' 345 ps of insertion taken off
their clock pins, and none failed.

==================================  =====================  ==========  ==========  =====  ===================
stage                               WNS / TNS (ps)         hold (ps)   overflow    DRC    cell area (um2)
==================================  =====================  ==========  ==========  =====  ===================
place, ideal clocks                 +146.2 / 0             -           0           -      1,681
scan stitched, ideal clocks         +176.5 / 0             -           -           -      1,698
clock tree, both corners            0 / 0                  +10.0       -           -      1,931
global route                        0 / 0                  +8.2        0           -      2,388
final, extracted                    0 / 0                  +7.4        0           0      2,323
==================================  =====================  ==========  ==========  =====  ===================

The setup figure of 0 comes from a lockup latch that borrows time; the worst real path has +32.5 ps, to
``scan_out[17]``. SLVT is 13.4% of the top's 19,676 cells.

Clock tree
----------

The entry mux sits at the ``clk_core`` pin in the south band, and one buffer drives the trunk up the centre gap to a
buffer for each pair of partitions. The top's register tree, with the 36 SRAM clock pins on it, and its ``clk_half``
tree are padded to the partitions' flop arrival less 15 ps, measured on global routes.

========================================================  ==============  ==============  ========
insertion from the ``clk_core`` port, extracted           SS (ps)         FF (ps)         limit
========================================================  ==============  ==============  ========
trunk to the partitions' clock pins                       151 to 153      100 to 102      -
partitions' flops                                         501 to 503      305 to 307      590
top's ``clk_core`` flops                                  469 to 505      276 to 308      590
top's ``clk_half`` flops                                  519 to 531      294 to 302      700
SRAM clock pins                                           468 to 513      275 to 313      -
skew across the hierarchy                                 62.4            37.8            100
========================================================  ==============  ==============  ========

Power grid
----------

The chip's feed points are stated in the sign-off configuration: 26 points a rail on the M7 straps, every second strap
of a rail, 43.2 um apart in two rows 68.58 um apart. The pitch is an assumption, since no document gives the chip's
bumps. The static drop misses badly (see ``signoff_top.rst``). Two grid changes were tried and reverted: M6 stripes
with an M6 to M7 rule in the memory grid gave 42 V6 cut-spacing violations where both grids placed vias on one
crossing, and without that rule the banks were cut off from the grid.

Other changes
-------------

The shift mode is not repaired by the flow, so 30 ps of extra hold margin is kept on paths from ``clk_half`` to
``clk_core`` and on input ports; without it, shift hold failed in sign-off by 1.2 ps and then 6.8 ps. The sign-off's
placement check crashed on the flow's placement regions, so they are removed before the final database is saved.
The kit's memories have no layout; the merge leaves them as empty cells, which the sign-off reads as black boxes.

Mesh at 8.64 um (run r4)
------------------------

At commit a9e9d37 the top's M6 and M7 mesh stands at 8.64 um (run record Top power grid) and the sign-off feeds each rail
over the M7 pins. The top was rebuilt from its floorplan on the routed partition's views, eight threads. The same
build with the route and ECO scripts of commit 000f609, from before they were shared in ``flow/common.tcl``, gave a
byte-identical ``route.def``, ``final.def`` and ``final.v`` (run rf2).

==================================  ==================  ==================
figure                              r2, earlier grid    r4, mesh 8.64 um
==================================  ==================  ==================
setup, flow, extracted              0 (latch)           0 (latch)
hold, flow, extracted               +7.4 ps             +5.7 ps
insertion to clk_core flops, SS     505 ps              508.6 ps
insertion to clk_half flops, SS     531 ps              523.1 ps
skew across the hierarchy, SS       62.4 ps             51.2 ps
SLVT                                13.4%               14.2%
==================================  ==================  ==================

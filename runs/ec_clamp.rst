Release 1.1 ECO: symmetric cancellation-code clamp
==================================================

Release 1.1 changes the cancellation-code clamp from -128 .. 127 to -127 .. 127 (Specification, Release 1.1). It was
made as an ECO on the signed-off release 1.0 databases, which make rebuilds unchanged from the committed sources.

Testbench check
---------------

The clamp run of the patched testbench drives the replica past both ends of the code range on every port and counts
the cycles at +127 and -127. It fails on a -128 or on an end that is never reached. It was run in the simulator on two
copies of the sources, both with the patched model and testbench: one with the release 1.0 RTL and one with the patched
RTL.

=====================  ===============================================================================
RTL                    clamp run
=====================  ===============================================================================
release 1.0            BENCH FAIL: port 0 read -128 on 560 cycles, first at cycle 64, and never -127
                       (ports 1 to 3 alike, 309, 435 and 290 cycles at -128); 1,594 mismatches with
                       the model
patched                BENCH PASS: port 0 298 cycles at +127 and 560 at -127, ports 1 to 3 286 to 491
                       at +127 and 290 to 435 at -127, none at -128, no mismatch
=====================  ===============================================================================

The other eleven runs also fail on the release 1.0 RTL with the patched model (for example ``expected 0xc7c9819f seen
0xc7c9809f``), since they saturate low as well, and pass on the patched copy. A copy with the upper clamp at 126 failed
the run with ``ec_code never read +127`` on every port.

Gate change and layout (run e1)
-------------------------------

The ECO stage (``make eco-clamp-port``, commit 21c3c7e) read the routed release 1.0 partition and its extracted
parasitics, and changed it in 34 s::

    eco: cells added 12, fill cells taken out 82, nets touched 44
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DPL-0001] Placed 9 filler instances.
    eco: worst max slack 5.334
    eco: worst min slack 9.978

Each lane got two NOR3x1 cells and one AO31x2 cell, placed 0.27 to 1.19 um from the lane's bit 0 register. The 44
nets are the 32 register inputs, which gained a load or, for bit 0, a new driver, and the 12 new nets. The detailed
router rerouted these alone in one pass. Fill was taken out only under the new cells, and the gaps left beside them
took 9 fill cells. The sign-off's placement figure does not count fill, so it shows no cell removed.

Slack at the 32 register inputs in the router's timer, worst of the SS and FF corners, before the change on release
1.0's parasitics and after it on the new extraction (ps):

======  ===================  ===================  ==========================  ==========================
lane    bit 0 setup          bit 0 hold           bits 1 to 7, worst setup    bits 1 to 7, worst hold
======  ===================  ===================  ==========================  ==========================
0       124.5 to 63.5        65.7 to 62.1         123.5 to 114.3              47.6 to 50.7
1       182.5 to 120.0       63.9 to 71.6         179.6 to 169.8              64.1 to 66.6
2       127.9 to 68.5        55.5 to 62.5         127.0 to 118.1              54.8 to 58.2
3       113.2 to 54.0        54.1 to 61.1         111.4 to 104.0              53.5 to 56.4
======  ===================  ===================  ==========================  ==========================

Bit 0 lost about 60 ps to the two gate levels, and the other bits 7 to 10 ps to the added load. The worst paths of the
partition lie elsewhere, and its worst slacks moved from 5.365 to 5.334 ps (setup) and stayed at 9.978 ps (hold) in the
router's timer.

Sign-off (runs se1 and se2)
---------------------------

``signoff run signoff/aec_port_eco.toml --record`` (commit 21c3c7e) and ``signoff run signoff/aec_top_eco.toml
--record`` (configuration of commit 1bcf243) wrote their rows to ``signoff.csv``::

    PASS  frozen       6 of 6 items passed, 492 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  equiv        5 of 5 items passed, 477 s
    SIGNOFF PASS aec_port_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

    PASS  frozen       4 of 4 items passed, 129 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS aec_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

=========================  ======================  ===================
frozen figure              aec_port_eco            aec_top_eco
=========================  ======================  ===================
cells added                12 (goal 24 at most)    0
cells removed              0                       0
cells resized              0                       0
cells moved                0                       not compared
nets rerouted              44                      not compared
=========================  ======================  ===================

The partition's frozen table kept its ports, pins, pin order, outline, placement and clock tree with no change. The
top's layout file is the release 1.0 file itself, so its table compares the logical kinds with the release 1.0 netlist
(ports, netlist, clock tree and logic, no change). The goals of no cell added, removed or resized at the top were added
after se2 and are judged by the release run.

Figures that moved from release 1.0 (run ms2) in the partition's sign-off:

===============================  ============  ============
figure                           release 1.0   release 1.1
===============================  ============  ============
setup slack, SS                  +9.115 ps     +9.075 ps
hold slack                       +9.843 ps     +9.843 ps
placed cells                     42,412        42,424
cell area                        6,241.3 um2   6,243.6 um2
utilization, routed              61.99%        62.01%
wire length                      256,427 um    256,483 um
static drop, VDD                 0.728%        0.729%
power, workload                  16.034 mW     16.028 mW
cells of the synthesis           38,164        38,518
===============================  ============  ============

The synthesis of the patched RTL, which the equivalence check proves the layout against, has 354 cells more than that
of release 1.0, because synthesis restructures the saturation logic. The top's sign-off sums the logic cells of that
synthesis over the levels (38,433 against 38,065 a partition, so ``all_levels_cells`` is 160,201 against 158,729). The
layout itself has 48 cells more, 12 in each partition. The top's slacks and drop are those of release 1.0 to the last
digit, and its power is 0.03 mW lower (223.72 against 223.75 mW), from the workload's activity.

Reports on the release 1.1 layouts (run ms3)
--------------------------------------------

``make signoff`` ran the project's reports on the changed partition and the release 1.0 top (``make reports-clamp``),
and the tables in ``runs/`` now come from that run. Every report passed and refused its bad input. The figures are
those of release 1.0 (run ms2) to the last digit, apart from the cell counts:

=================================  ====================================  ====================================
report                             release 1.0 (ms2)                     release 1.1 (ms3)
=================================  ====================================  ====================================
flat timing, func SS               setup 0.0 ps, hold 25.5 ps            unchanged
flat timing, func FF               setup 189.1 ps, hold 5.7 ps           unchanged
flat timing, shift SS and FF       hold 20.8 and 5.7 ps                  unchanged
cross-clock, nine pairs            8 with paths, all met                 unchanged
insertion, clk_core flops          550.1 ps at SS                        unchanged
skew in a partition, across        13.0 ps, 53.4 ps                      unchanged
scan shift                         18 chains                             unchanged
reset X check                      both netlists pass                    unchanged
SLVT, partition                    2,498 of 42,412 cells, 5.9%           2,498 of 42,424 cells, 5.9%
SLVT, all                          12,865 of 190,892 cells, 6.7%         12,865 of 190,940 cells, 6.7%
utilization at the floorplan       57.8%                                 57.8% (the same floorplan)
utilization, routed                62.0% (6,276.8 um2)                   62.0% (6,279.0 um2)
drop, partition VDD and VSS        0.73%, 0.68%                          0.73%, 0.68%
drop, top VDD and VSS              1.27%, 1.53%                          1.27%, 1.53%
drop, both levels                  1.02%, 1.00%                          1.02%, 1.00%
=================================  ====================================  ====================================

The routed utilization of release 1.0 is the utilization report's figure on the release 1.0 layout, which the report
in its present form measured on the same build (6,276.8 um2). The 2.2 um2 of the ECO's cells fall in the report's row
of logic changed by repair (31.3 against 29.1 um2).

Failed and repeated runs
------------------------

- sf1: the first ECO netlist named the new cells as their nets (``eco_clamp_lane0_bit0``), which Verilog forbids, and
  the sign-off's netlist reader stopped. The cells now end in ``_nor_low``, ``_nor_high`` and ``_merge``.
- sf2: the partition's sign-off gave frozen an ``.odb`` start, which the sign-off's OpenROAD could not read
  (``incompatible database schema revision 0.139 > 0.129``), so the goals that rest on its figures failed too, and
  record found no row yet. The start is now the release 1.0 DEF. The other 26 checks passed in that run.
- sf3 and sf4: the top's frozen table first named the release 1.0 DEF, then a copy of it, and both times the check
  stopped with ``frozen.start is the final layout itself``, since it compares content. It now compares the logical
  kinds with the release 1.0 netlist.
- ``--release`` cannot be combined with ``--record``, so each configuration had a recording run before its release run.

The ECO script's own stops
--------------------------

Each stop of ``eco/ec_clamp/aec_port.tcl`` was provoked once by a bad input kept in ``tests/cases/``
(``make eco-clamp-cases``, commit cb8f1d0, 49 s at four threads). Four cases write a copy of the release 1.0 partition
with one fault, which the unchanged script reads with release 1.0's parasitics. The timing case reads release 1.0
unchanged with 100 ps of setup uncertainty at the cancellation-code registers, which release 1.0 meets with 41.4 ps to
spare and the clamp's two gate levels miss by 16.1 ps. The target fails when a case passes, as the unchanged release
1.0 database with the project's constraints does (worst slacks 5.334 and 9.978 ps, as in run e1), and when a case stops
with another message.

==============  ==========================================================  ===================================================
stop            bad input                                                   message
==============  ==========================================================  ===================================================
register count  ``ec_scaled[5]`` renamed                                    ``expected 32 ec_scaled registers, found 31``
register input  ``ec_scaled[3]`` D pin off its net, with an input delay on  ``u_codes.ec_scaled\[3\]$_DFF_P_ has no connected
                the open pin                                                D pin``
free sites      every fill run cut below the AO31x2 width (7,403 fill       ``no free sites for eco_clamp_lane0_merge``
                cells removed)
unrouted net    input net of ``ec_scaled[3]`` marked special                ``net _05034_ has no wire after routing``
timing          100 ps setup uncertainty at the ``ec_scaled`` clock pins    ``the ECO misses timing (max slack -16.06...)``
==============  ==========================================================  ===================================================

An open register input alone stops the script earlier, at the slack report before any change, with the timer's error
(``STA-2200``) in place of the script's message, so that case gives the open pin an input delay to reach the script's
own check. The script is frozen with release 1.1 and stays as it is.

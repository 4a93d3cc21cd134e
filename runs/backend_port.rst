Partition back end
==================

The partition was taken from its placed database to GDS at commit 77abc3b (run r1). The back end takes about five
minutes with eight threads, and a second build gave byte-identical DEF, netlist and slow view.

==========================  =============  ======  ===========  ==========  ====================  ===========  ======
stage                       setup WNS      TNS     hold         overflow    DRC                   cell area    SLVT
==========================  =============  ======  ===========  ==========  ====================  ===========  ======
place, ideal clocks         +20.5          0       -            0           -                     6,058 um2    -
scan stitched, ideal        -3.4           -3.4    -            -           -                     6,084 um2    -
clock tree, estimated       0 or better    0       +10.1        -           -                     6,216 um2    10.6%
global route                0 or better    0       +7.5         0           -                     6,248 um2    -
detailed route              0 or better    0       -            -           3,274 to 0 in 6       6,248 um2    -
final, extracted            +2.8           0       +9.3         -           0                     6,248 um2    8.4%
==========================  =============  ======  ===========  ==========  ====================  ===========  ======

Figures are in ps at SS for setup and the worst of SS and FF for hold.

Clock tree
----------

The tree builder first buried the divider flops twelve levels deep, which put ``clk_half`` and ``clk_quarter`` 160 to
320 ps behind ``clk_core``. The flow now keeps everything on the clock pin but the core delay cell off the pin while
the trees are built, puts it back behind one root buffer, and pads each branch at its wrapper to the 340 ps target
(four buffers on the core branch, six on the half, one on the quarter). Insertion from the partition's clock pin,
routed and extracted, one corner a session:

==============  =============================  ========  =============================  ========
clock           SS min to max (mean), ps       skew      FF min to max (mean), ps       skew
==============  =============================  ========  =============================  ========
clk_core        339.1 to 345.7 (342.8)         6.6       198.0 to 204.2 (201.1)         6.2
clk_half        340.5 to 341.3 (340.9)         0.7       191.6 to 192.5 (192.1)         0.8
clk_quarter     341.4 to 349.2 (344.7)         7.8       192.6 to 200.3 (194.4)         7.7
==============  =============================  ========  =============================  ========

With the top's planned 200 ps of trunk the worst total is about 549 ps against the 590 ps limit. The top's own tree is
not built yet, so this total is the plan's, not a measurement.

Sign-off
--------

The first timing run on an earlier layout failed three items, each fixed in the flow:

- ``fail port_buffers: 244 ports meet logic with no buffer or pad between``: buffers are placed at the ports when
  the chains are stitched;
- ``fail hold/shift/TT: -0.003167 ns ... sym[3] to u_symbols.current[3]``: repaired with the fast corner loaded;
- ``fail tree/func: clk_core: drives 5 registers with no tree between``: the root buffer above.

The first whole run passed 21 checks (slack, clocks, electrical, equiv, rtl, gatesim, coverage, power, ir, routing and
placement among them) and failed structure on the eight lockup latches, which are now listed with their reason,
crossings on an entry for shift mode that matched nothing and is removed, mutants on the bench of that time, and
record, which had no row yet. Its DRC and LVS read a GDS one build older than the DEF, because the merge depended on a
file with no recipe; with the merge depending on the final database, ``--only lvs,drc`` passed 7 of 7 and 3 of 3.

The setup margin is thin: 3.4 ps in the functional mode at SS, on a path into a lockup latch. About 1,900 hold buffers
were added. The ECO stage found nothing to mend on this layout; its repair branch has run once, on a trial timed
without parasitics.

Shared route and ECO steps (run rf1)
------------------------------------

At commit 450ee96 the global route with its repair, the detailed route, the extraction and the ECO branch moved from
the level scripts into procedures of ``flow/common.tcl``. The partition was rebuilt from its floorplan at that commit,
eight threads, in a copy of the build folder. Its ``route.def`` and ``final.def`` are byte-identical to the build
before the change, and so are the figures of the finish stage::

    worst slack max 5.365
    worst slack min 9.978
    slvt cells 2498 of 42164 (5.9%)

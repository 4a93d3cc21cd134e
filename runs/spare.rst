Release 1.3 spare cells
=======================

Release 1.3 adds clusters of spare cells to the routed release 1.2 layouts of both levels, so that a later fix can be
made in the metal and via masks alone (Specification, Release 1.3). The stage (``eco/spare``) runs on each level's
release 1.2 database with its extracted parasitics at SS and FF, and the level's own sign-off configuration
(``signoff/aec_port_spare.toml``, ``signoff/aec_top_spare.toml``) judges the result against release 1.2 as a frozen
start. The stage and both configurations are those of commit d2a517c. Runs before it used the same files uncommitted,
except sp1, whose goal of rerouted nets was changed after it (``runs/runs.rst`` gives each run's commit).

Spare design
------------

============================  ================================================  ==========================================
figure                        partition (run ss1)                               top (run ss2)
============================  ================================================  ==========================================
cluster                       2 ``SDFHx1``, ``XOR2x1``, ``AOI22x1``,            ``SDFHx1``, ``XOR2x1``, ``AOI22x1``,
                              ``OAI21x1``, 2 ``NAND2x1``, 2 ``NOR2x1``,         ``NAND2x1``, ``NOR2x1``, ``BUFx4``,
                              ``BUFx4``, ``INVx3``, ``INVx1``, all LVT          ``INVx1``, all LVT
clusters                      35                                                32 (30 centres and 2 added)
spares, share of own cells    420, 0.99% of 42,424                              224, 1.05% of 21,244
tie cells (``TIELOx1``)       74, one for each part of a cluster                32
largest register distance     14.9 um at the centres, 12.04 um placed           18.9 um at the centres, 16.09 um placed
spares moved in routing       2 (no way into a pin)                             2 (one moved twice)
tie wiring                    M1 to M3, V1 and V2; 47,648 other nets            the same; 23,001 other nets unchanged
                              unchanged
worst setup, hold (router)    +5.699 to +5.689 ps, +9.982 to +9.982 ps          0 to 0 ps (latch), +9.309 to +9.308 ps
============================  ================================================  ==========================================

The centres of the top first left one register 21.98 um from its nearest cluster's cells, because placement moved that
cluster 4 um off its centre (the distance check saw it). The stage now adds a cluster at any register left more than
18 um from a cluster once all are placed, which added two at the top and none in the partition, and the partition's
layout rebuilt from it equals the one signed off byte for byte.

Two ways of holding the other nets' wiring were tried. Special wiring drawn from each net's shapes made the router
see every via twice (411,779 violations, all but 131 of them cut shorts), while marking the nets special with their
own wiring left in place held it as fixed obstacles and gave a clean rule check. A first placement put ``SDFHx1`` and
``XOR2x1`` under existing M2, which their own M2 shapes touched (72 shorts and 39 spacing faults in the rule check),
so those two cells now go where their M2 clears the signal wiring.

The spare map of each level is written by ``make handoff`` (``aec_port.spare_map.rst``, ``aec_top.spare_map.rst``),
and ``runs/aec_port_spares.png`` and ``runs/aec_top_spares.png`` show the clusters marked and numbered.

Distance check
--------------

``make spare-distance`` gives the Manhattan distance from the centre of every register of the level (its flip-flops and
latches, spare flops aside) to the nearest point of the bounding box of its nearest cluster::

    spare distance aec_port: 4402 registers, 35 clusters, 420 spares, 74 ties, largest 12.04 um from u_lms.request_addr[0]$_DFF_P_ to cluster 12, figure 20 um
    spare distance aec_top: 1912 registers, 32 clusters, 224 spares, 32 ties, largest 16.09 um from port_logic[2].u_hist_packer.write_data[38]$_DFF_P_ to cluster 17, figure 20 um

``make spare-distance-cases`` sees it fail on the partition with its busiest cluster taken out (12 registers beyond 20
um, at most 22.84 um), with a figure of 5 um, and on the release 1.2 layout, which has no spares.

Partition before and after
--------------------------

Release 1.2 from its records (runs sv1 and vp1, rebuilt unchanged by ms5); release 1.3 from the recording sign-off sp2
(TT) and run sps1 (``-D power_corner=SS``). The spares' own figures are the sums over ``spare_c*`` in the power
check's table of instances.

===================================  ====================  ==============================================
figure                               release 1.2           release 1.3
===================================  ====================  ==============================================
cells placed (taps and fill aside)   42,424                42,918: 420 spares and 74 tie cells added
cells LVT, SLVT, RVT                 13,302, 1,045,        13,796, 1,045, 28,077
                                     28,077
leakage at TT (goal 0.033917 mW)     0.0288 mW             0.0293 mW, of which the spares 0.55 uW
leakage at SS                        0.2525 mW             0.2572 mW, of which the spares 4.64 uW
internal at TT                       8.592 mW              8.592 mW
switching at TT                      6.736 mW              6.737 mW
total at TT (goal 16.028 mW)         15.356 mW             15.358 mW
total at SS                          12.497 mW             12.503 mW
setup func SS, TT, FF                +9.443, +104.0,       +9.437, +104.0, +132.7 ps
                                     +132.7 ps
hold func SS, TT, FF                 +29.9, +16.5, +9.9    +29.9, +16.5, +9.9 ps
setup shift SS, TT, FF               +956.8, +970.0,       +956.8, +970.0, +976.3 ps
                                     +976.3 ps
hold shift SS, TT, FF                +29.9, +16.5, +9.9    +29.9, +16.5, +9.9 ps
drop VDD, VSS                        0.70%, 0.66%          0.70%, 0.66%
===================================  ====================  ==============================================

The leakage rose by the spares' and ties' own leakage, 0.5516 uW against release 1.2 in the same clean rebuild ms6,
and the switching power by 0.85 uW, most likely through the tie wires' coupling to the nets beside them, which was
not traced further. In ms6 every mode and
corner's worst setup and hold stayed within 0.04 ps of release 1.2's (the largest move was setup in func at TT,
+103.99 to +104.03 ps), within the release's 0.1 ps. The
frozen check compared the layout with the release 1.2 DEF and found no change in the ports, pins, pin order, outline,
placement, clock tree or logic, with 70 spare flops excepted in the clock tree and logic, nor on any of the layers V3
to M6: cells added 494, removed, moved and resized 0, nets rerouted 74, all of them new tie nets.

Top before and after
--------------------

Release 1.2 from its records (runs sv2 and vp2); release 1.3 from the recording sign-off st1 (TT) and run sps2 (SS).
The top's own cells are those that its sign-off places, without the partitions and the memories.

===================================  ====================  ==============================================
figure                               release 1.2           release 1.3
===================================  ====================  ==============================================
own cells placed                     21,244                21,500: 224 spares and 32 tie cells added
leakage at TT (goal 2.6119 mW)       2.6115 mW             2.6118 mW, of which the spares 0.31 uW
leakage at SS                        2.8545 mW             2.8573 mW, of which the spares 2.78 uW
internal at TT                       101.294 mW            101.294 mW
switching at TT                      3.497 mW              3.497 mW
total at TT (goal 223.71949 mW)      220.828 mW            220.834 mW, with each partition at 15.358 mW
total at SS                          219.510 mW            219.519 mW
setup func SS, TT, FF                0 (latch), +109.3,    0 (latch), +109.3, +190.7 ps
                                     +190.7 ps
hold func SS, TT, FF                 +26.3, +15.7, +9.1    +26.3, +15.7, +9.1 ps
setup shift SS, TT, FF               +427.2, +602.6,       +427.2, +602.6, +698.7 ps
                                     +698.7 ps
hold shift SS, TT, FF                +26.3, +15.7, +9.1    +26.3, +15.7, +9.1 ps
drop VDD, VSS                        1.26%, 1.48%          1.26%, 1.48%
===================================  ====================  ==============================================

In ms6 the leakage rose by 0.3077 uW, the spares' and ties' own, and every worst setup and hold stayed within 0.01 ps
of release 1.2's. The frozen check found no change in the ports, pins, pin order, outline, placement, clock tree or
logic, with 32 spare
flops excepted, nor on any of the layers V3 to M7: cells added 256, removed, moved and resized 0, nets rerouted 32, all
of them new tie nets. The top's leakage goal of release 1.2 stays open in ``signoff/pending`` under ``aec_top_vt``, and
release 1.3 holds the top to release 1.2's figure with the spares' own leakage.

Verdicts::

    sp1  FAIL  goals        6 of 7 items passed
             fail nets_rerouted: 74 (at most 0)
    sp2  SIGNOFF PASS aec_port_spare: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    sp3  SIGNOFF PASS aec_port_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    st1  SIGNOFF PASS aec_top_spare: 30 passed; not applicable: antenna, rebuilt, faults, record
    st2  SIGNOFF PASS aec_top_spare: 31 passed; not applicable: antenna, rebuilt, faults

sp1 held the sign-off's figure of rerouted nets at 0, as planned, and found 74: the figure counts each new tie net,
which had no wiring at the start. The goal now takes the tie nets, one for each tie cell, off the figure and holds the
rest at 0 (``start_nets_rerouted``). sp3 and st2 are ``signoff run --release`` on both levels. Two earlier starts of
st2 ran beside other sign-offs and were stopped by the kernel for lack of memory before their end, and no figure is
taken from them. st2 then ran beside the end of ms6 and CI run ci18 and passed.

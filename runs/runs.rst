Runs
====

Every run that decided something, in order. Slack figures are at the SS corner with 5% derates and the setup
uncertainty, on ideal clocks before the clock tree. Hold is not judged before the clock tree. DRC is not judged before
routing. A dash means the stage does not give the figure.

========  ==========  ===========  ===============================  =========  ==========  ======  ============  =====  ===============
run       commit      level        stage reached                    WNS (ps)   TNS (ps)    hold    overflow      DRC    area
========  ==========  ===========  ===============================  =========  ==========  ======  ============  =====  ===============
s1        4b05917     aec_port     synthesis, ``FAR_TAPS`` 16       -          -           -       -             -      44,075 cells
s2        38e2a4f     aec_port     synthesis, ``FAR_TAPS`` 12       -          -           -       -             -      38,164 cells
p1        38e2a4f     aec_port     global placement                 0 (+20.5)  0           -       0 (M3, M5)    -      59.8%
t1        38e2a4f     aec_top      global placement                 -287.9     -806.8      -       -             -      549.99 x 137.16
t2        d441892     aec_top      global placement                 -164.8     -412.8      -       -             -      549.99 x 137.16
t3        1db4d8e     aec_top      global placement, in CI          -523.0     -1,492.1    -       -             -      549.99 x 137.16
ci1       1db4d8e     both         the whole CI from a clean clone  -          -           -       -             -      -
ci2       62891ac     both         the whole CI from a clean clone  -          -           -       -             -      -
r1        77abc3b     aec_port     final, GDS                       +2.8       0           +9.3    0             0      6,248 um2
so1       77abc3b     aec_port     whole sign-off: SIGNOFF PASS     +3.4       0           +7.5    -             0      6,213 um2
r2        1fd7db7     aec_top      final, GDS                       0 (+32.5)  0           +7.4    0             0      75,437 um2
so2       1fd7db7     aec_top      whole sign-off, IR drop open     0          0           +6.6    -             0      75,437 um2
rp        1fd7db7     both         own reports on the routed top    -13.8      -           -216.6  -             -      -
r3        9174fa8     aec_top      final on a copy, third grid      0          0           +7.4    0             0      75,437 um2
b1        9872e30     aec_top      testbench, 9 runs                -          -           -       -             -      -
m1        9872e30     aec_top      mutants                          -          -           -       -             -      -
m2        48b90d8     aec_top      mutants                          -          -           -       -             -      -
m3        48b90d8     aec_port     mutants                          -          -           -       -             -      -
m4        e46820f     aec_top      mutants                          -          -           -       -             -      -
m5        dcbc0d4     aec_port     mutants                          -          -           -       -             -      -
ci3       9174fa8     both         the whole CI from a clean clone  -          -           -       -             -      -
ms1       62891ac     both         make signoff from a clean clone  +9.1       0           +9.8    -             0      6,241 um2
rf1       450ee96     aec_port     final, route and ECO shared      0 (+5.4)   0           +10.0   0             0      6,241 um2
g1-g7     dd36d10     aec_top      final, seven grids               0          0           -       0             -      75,437 um2
r4        a9e9d37     aec_top      final, GDS, mesh at 8.64 um      0          0           +5.7    0             0      75,437 um2
rf2       000f609     aec_top      final, scripts before sharing    0          0           +5.7    0             0      75,437 um2
so3       a9e9d37     aec_top      whole sign-off: SIGNOFF PASS     0          0           +8.2    -             0      75,437 um2
rp2       a9e9d37     both         own reports on r4 and rf1        0          0           +5.7    -             -      -
ci4       f41e0e9     both         the whole CI from a clean clone  -          -           -       -             -      -
ci5       dc5ee3c     both         the whole CI from a clean clone  -          -           -       -             -      -
rl1       dc5ee3c     aec_port     release sign-off: SIGNOFF PASS   +9.1       0           +9.8    -             0      6,241 um2
rl2       dc5ee3c     aec_top      release sign-off: SIGNOFF PASS   0          0           +8.2    -             0      75,437 um2
ms2       73d5b9a     both         make signoff from a clean clone  0          0           +8.2    -             0      75,437 um2
ci6       824be1c     both         the whole CI from a clean clone  -          -           -       -             -      -
ci7       408a339     both         the whole CI from a clean clone  -          -           -       -             -      -
sf1       e488450*    aec_port     ECO sign-off, stopped: netlist   -          -           -       -             -      -
sf2       e488450*    aec_port     ECO sign-off: FAIL, frozen       +9.1       0           +9.8    -             0      6,244 um2
e1        21c3c7e     aec_port     release 1.1 ECO, final, GDS      0 (+5.3)   0           +10.0   -             0      6,244 um2
se1       21c3c7e     aec_port     ECO sign-off: SIGNOFF PASS       +9.1       0           +9.8    -             0      6,244 um2
sf3       3bb344e*    aec_top      ECO sign-off, stopped: frozen    -          -           -       -             -      -
sf4       3bb344e*    aec_top      ECO sign-off, stopped: frozen    -          -           -       -             -      -
se2       1bcf243     aec_top      ECO sign-off: SIGNOFF PASS       0          0           +8.2    -             0      75,437 um2
ci8       21c3c7e     both         the whole CI from a clean clone  -          -           -       -             -      -
ci9       1bcf243     both         the whole CI from a clean clone  -          -           -       -             -      -
ci10      01dc51f     both         the whole CI from a clean clone  -          -           -       -             -      -
rl3       1bcf243     aec_port     ECO release run: SIGNOFF PASS    +9.1       0           +9.8    -             0      6,244 um2
rl4       1bcf243     aec_top      ECO release run: SIGNOFF PASS    0          0           +8.2    -             0      75,437 um2
ms3       1bcf243     both         make signoff, 1.0 and its ECO    0          0           +8.2    -             0      75,437 um2
vb1-vb4   83e54e2*    both         power of release 1.1, TT and SS  -          -           -       -             -      -
vt1       83e54e2*    aec_port     flavour swap, logic alone        0 (+5.4)   0           +10.0   -             -      -
vt2       83e54e2*    both         swap with registers; flat fails  -243.9     -           -       -             -      -
vt3       83e54e2*    both         swap, top boundary kept          -8.6       -           -       -             -      -
vt4       a2f5e32     both         swap, port paths kept            0 (+5.7)   0           +10.0   -             -      -
sf5       a2f5e32     aec_port     swap sign-off: FAIL, frozen,     +9.4       0           +9.9    -             0      6,244 um2
                                   electrical
vt5       61405be     both         swap, the top's pins kept        0          0           -       -             -      -
vt6       17ebcfb     both         release 1.2 swap, final, GDS     0 (+5.7)   0           +10.0   -             -      6,244 um2
sv1       17ebcfb     aec_port     swap sign-off: SIGNOFF PASS      +9.4       0           +9.9    -             0      6,244 um2
vp1       17ebcfb     aec_port     power of release 1.2 at SS       -          -           -       -             -      -
sv2       17ebcfb     aec_top      swap sign-off: FAIL, leakage     0          0           +9.1    -             0      75,437 um2
                                   goal
vp2       17ebcfb     aec_top      power of release 1.2 at SS       -          -           -       -             -      -
vr1       ba5d807     both         reports on the 1.2 layouts       0          0           +9.3    -             -      -
vh1       d86a751*    both         hand-off, release 1.2            -          -           -       -             -      -
rl5       17ebcfb     aec_port     swap release run: SIGNOFF PASS   +9.4       0           +9.9    -             0      6,244 um2
rl6       17ebcfb     aec_top      swap release run: FAIL, open     0          0           +9.1    -             0      75,437 um2
                                   leakage goal
ci12      ba5d807     both         the whole CI from a clean clone  -          -           -       -             -      -
vh2       cd7e9c5     both         hand-off, release 1.2            -          -           -       -             -      -
ci14      f0bf605     both         the whole CI from a clean clone  -          -           -       -             -      -
vg1       c275370     both         swap timer against the sign-off  -          -           -       -             -      -
                                   at every func endpoint
vg2       2931073     both         the same, func and shift modes   -          -           -       -             -      -
ms5       7ecf1ad     both         make signoff, 1.0, ECO and swap  0          0           +9.1    -             0      75,437 um2
ci15      7ecf1ad     both         the whole CI from a clean clone  -          -           -       -             -      -
ci16      6b0deb4     both         the whole CI from a clean clone  -          -           -       -             -      -
vc1       6b0deb4*    aec_port     swap rebuilt, counts by change   +5.699     0           +9.982  -             0      6,244 um2
vc2       6b0deb4*    aec_top      swap rebuilt, counts by change   0          0           +9.309  -             0      75,437 um2
ss1       78a07c6*    aec_port     spares: 35 clusters, routed      +5.689     0           +9.982  -             0      6,308 um2
ss2       78a07c6*    aec_top      spares: 32 clusters, routed      0          0           +9.308  -             0      75,437 um2
sp1       6b0deb4*    aec_port     spare sign-off: FAIL, one goal   +9.437     0           +9.9    -             0      6,308 um2
sp2       78a07c6*    aec_port     spare sign-off: SIGNOFF PASS     +9.437     0           +9.9    -             0      6,308 um2
sps1      78a07c6*    aec_port     spare power at SS                -          -           -       -             -      -
st1       d2a517c     aec_top      spare sign-off: SIGNOFF PASS     0          0           +9.1    -             0      75,437 um2
sp3       d2a517c     aec_port     spare release run: PASS          +9.437     0           +9.9    -             0      6,308 um2
sps2      ec78223     aec_top      spare power at SS                -          -           -       -             -      -
st2       caaac1c     aec_top      spare release run: PASS          0          0           +9.1    -             0      75,437 um2
ms6       ec78223     both         make signoff, 1.0 to 1.3         0          0           +9.1    -             0      75,437 um2
ci17      ec78223     both         the whole CI from a clean clone  -          -           -       -             -      -
ci18      7adc2ff     both         the whole CI from a clean clone  -          -           -       -             -      -
ci19      26298e4     both         the whole CI from a clean clone  -          -           -       -             -      -
ci20      c9c0322     both         the whole CI from a clean clone  -          -           -       -             -      -
ie1       c9c0322*    aec_port     idle stage, nearest inverse      (+5.686)   0           +9.982  -             0      6,308 um2
ie2       c9c0322*    aec_port     idle stage, earliest: stopped    (+0.270)   0           +9.982  -             -      6,308 um2
ie3       c9c0322*    aec_port     idle stage, shared inverter      (+5.687)   0           +9.982  -             0      6,308 um2
ic1       c9c0322*    aec_port     idle stage: 6 stops refused      -          -           -       -             -      -
ip1       c9c0322*    aec_port     idle sign-off: FAIL, 13 runs     +9.433     0           +9.8    -             0      6,308 um2
ie4       5d1d7d8*    aec_port     idle stage, by coverage: no      (+5.687)   0           +9.982  -             0      6,308 um2
sd1       9dc8159     both         distance check to spare cells    -          -           -       -             -      -
ip2       9dc8159     aec_port     idle sign-off: SIGNOFF PASS      +9.433     0           +9.8    -             0      6,308 um2
ci21      9dc8159     both         the whole CI from a clean clone  -          -           -       -             -      -
it1       9dc8159     aec_top      idle sign-off: SIGNOFF PASS      0          0           +9.1    -             0      75,437 um2
ip3       4a16ee9     aec_port     idle release run: PASS           +9.433     0           +9.8    -             0      6,308 um2
it2       67e60d1     aec_top      idle release run: PASS           0          0           +9.1    -             0      75,437 um2
ir1       4d390ef     both         reports on the 1.4 layouts       -          -           -       -             -      -
ih1       4d390ef*    both         hand-off of release 1.4          -          -           -       -             -      -
ci22      be58fc4     both         the whole CI from a clean clone  -          -           -       -             -      -
ci23      4e6b00f     both         the whole CI from a clean clone  -          -           -       -             -      -
ci24      8d9b83a     both         the whole CI from a clean clone  -          -           -       -             -      -
ci25      01e0c04     both         the whole CI from a clean clone  -          -           -       -             -      -
if1       7ee10ad*    aec_top      idle checks: 10 faults refused   -          -           -       -             -      -
is1       7ee10ad*    aec_top      idle runs, seeds 2 to 9: pass    -          -           -       -             -      -
sd2       2761f25*    both         distance check, open input       -          -           -       -             -      -
rb1       fad72ad*    both         stages again: same bytes         -          -           -       -             -      -
ci26      652bf06     both         the whole CI from a clean clone  -          -           -       -             -      -
ms7       01e0c04     both         make signoff, 1.0 to 1.4         0          0           +9.1    -             0      75,437 um2
sd3       0158886     both         distance, both levels; cases     -          -           -       -             -      -
ci27      d6c9fff     both         the whole CI from a clean clone  -          -           -       -             -      -
rb2       83ca712     both         releases 1.0 to 1.4 rebuilt      -          -           -       -             -      -
qe1       83ca712*    aec_port     quarter stage, nearest spares    (+5.678)   0           +9.982  -             0      6,308 um2
qe2       83ca712*    aec_port     quarter stage, by coverage       (+5.673)   0           +9.982  -             0      6,308 um2
qb1       83ca712*    aec_top      quarter runs, model by hand      -          -           -       -             -      -
qe3       21b7bf2*    aec_port     quarter stage, one NAND2         (+5.671)   0           +9.982  -             0      6,308 um2
qb2       21b7bf2*    aec_top      quarter runs, patched model      -          -           -       -             -      -
qc1       21b7bf2*    aec_port     quarter stage: 7 stops refused   -          -           -       -             -      -
qd1       21b7bf2*    both         distance check on release 1.5    -          -           -       -             -      -
qp1       21b7bf2*    aec_port     quarter sign-off, layout checks  +9.423     0           +9.8    -             0      6,308 um2
qp2       21b7bf2     aec_port     quarter sign-off: SIGNOFF PASS   +9.423     0           +9.8    -             0      6,308 um2
ci28      21fef68     both         the whole CI from a clean clone  -          -           -       -             -      -
qt1       21fef68*    aec_top      quarter sign-off: SIGNOFF PASS   0          0           +9.1    -             0      75,437 um2
qp3       21fef68*    aec_port     quarter sign-off again: PASS     +9.423     0           +9.8    -             0      6,308 um2
qr1       21fef68*    both         reports on the 1.5 layouts       -          -           -       -             -      -
qh1       21fef68*    both         hand-off of release 1.5          -          -           -       -             -      -
ci29      253c057     both         the whole CI from a clean clone  -          -           -       -             -      -
ms8       253c057     both         make signoff, 1.0 to 1.5         0          0           +9.1    -             0      75,437 um2
ci30      b9f238d     both         the whole CI from a clean clone  -          -           -       -             -      -
ci31      cf8df4b     both         the whole CI from a clean clone  -          -           -       -             -      -
ci32      d27b280     both         the whole CI from a clean clone  -          -           -       -             -      -
mh1       d8e2362     aec_top      half reset mutant by hand        -          -           -       -             -      -
========  ==========  ===========  ===============================  =========  ==========  ======  ============  =====  ===============

For p1, e1, the idle stage runs and the swap runs the worst slack is shown in parentheses; WNS counts only negative
slack. The slacks of e1
and of the swap runs are the router's timer's, of the partition where a run covers both levels, but for vt2, vt3 and
vt5, whose setup is that of flat timing of both levels at SS, and those of the sign-off runs are the sign-off's. The area of a placement is the partition's placed
utilization or the top's die in um. A commit marked * had the files of the next commit beside it, uncommitted.

Records:

- ``sizing.rst``: s1 and s2, the choice of ``FAR_TAPS`` and the partition outline
- ``placement.rst``: p1, t1, t2 and t3
- ``ci.rst``: ci1 and ci2
- ``backend_port.rst``: r1
- ``signoff_port.rst``: so1
- ``backend_top.rst``: r2
- ``signoff_top.rst``: so2 and r3
- ``function.rst``: b1 and m1 to m5
- ``power_grid.rst``: g1 to g7, the grids of the top fed over its M7 pins
- ``backend_port.rst``: rf1; ``backend_top.rst``: r4 and rf2; ``signoff_top.rst``: so3; ``ci.rst``: ci4 to ci10
- ``release.rst``: rl1, rl2 and ms2 for release 1.0, rl3, rl4 and ms3 for release 1.1
- ``ec_clamp.rst``: e1, se1 and se2, the ECO of release 1.1, and the failed attempts sf1 to sf4
- ``vt_swap.rst``: vb1 to vb4, vt1 to vt6, sf5, sv1, sv2, vp1, vp2, vr1, vh1, vh2, rl5, rl6, vg1 and vg2, release 1.2; ``ci.rst``: ci12 and ci14
- ``vt_swap.rst``: vc1 and vc2, the swap's count by change; ``spare.rst``: ss1, ss2, sp1 to sp3, st1, st2, sps1 and sps2, release 1.3; ``release.rst``: ms6; ``ci.rst``:
  ci16 to ci20
- ``tx_idle.rst``: ie1 to ie4, ic1, sd1, ip1 to ip3, it1, it2, ir1, ih1, if1, is1, sd2 and rb1, release 1.4; ``release.rst``: ms7 and sd3; ``ci.rst``: ci21 to ci27
- ``quarter_reset.rst``: rb2, qe1 to qe3, qb1, qb2, qc1, qd1, qp1 to qp3, qt1, qr1 and qh1, release 1.5; ``release.rst``: ms8; ``ci.rst``: ci28 and ci29
- ``ci.rst``: ci30 to ci32; ``function.rst``: mh1, the ``clk_half`` reset mutant's cause
- ``cross_clock.rst``, ``insertion.rst``, ``flat_timing.rst`` hold the tables of the last reports run, ms8, on the
  release 1.5 layouts

The layout pictures ``aec_top_place.png`` and ``aec_port_place.png`` are drawn from the placed DEF files of runs t2 and
p1, and ``aec_top_final.png`` and ``aec_port_final.png`` from the final DEF files of runs r2 and r1, by
``scripts/layout_image.tcl`` in OpenROAD. Release 1.1 adds 12 cells to the partition, which the pictures cannot show
at their scale, so they stand for both releases. For rp the WNS and hold columns are the flat timing's port paths; its
register paths meet.

Release 1.5 quarter reset
=========================

Release 1.5 lets the shortest soft reset clear the taps before the datapath leaves reset, as a change of the metal and
via masks alone on the release 1.4 partition (Specification, Release 1.5). The stage
(``eco/quarter_reset/aec_port.tcl``) runs on the routed release 1.4 partition with its extracted parasitics at SS and
FF, and ``signoff/aec_port_quarter.toml`` and ``signoff/aec_top_quarter.toml`` judge both levels against release 1.4
as a frozen start. The top's own layout is release 1.3's, and only its GDS takes the changed partition.

Fault
-----

A soft reset written at half edge ``H`` and written back to 0 at ``H'`` clears the datapath at ``C = H + 3`` and lets
it run from ``N = H' + 3``. The register port takes the second write four core cycles after the first when it is
presented while the first response is pending, so the core reset register is high for four cycles. In releases 1.0 to
1.4 the quarter domain's transfer register ``reset_quarter`` loaded only at the core edge two after a quarter edge.
When the first of the four cycles ended at such an edge, the register loaded 0 there and took the reset only four
edges later, so the taps were first cleared at the quarter edge ``N + 1``, and the symbols sampled at ``N`` met the old
taps. With every tap at 1000 and level +1 on every lane, ``ec_code`` was ``0x81818181`` (-127 on every lane) in the
cycle where 0 is due. The other phase, with a quarter edge at ``C - 1``, and every longer pulse were cleared in time.
``rst_n`` reaches the divided domains through the same register, but its pulse lasts at least 8 core cycles.

The half domain's register loads at both edges that are not half edges, so a pulse of four cycles always reaches a
half edge by ``N``. No other transfer of the datapath reset into a divided domain exists in either level: the top's
``clk_half`` domain takes only ``axi_rst_n``, through its own synchronizer.

Fix
---

``reset_quarter`` now loads an asserted reset also at the core edge before a quarter edge
(``edge_phase[2] | (reset & edge_phase[3])``). The release still loads only two edges before a quarter edge, so
``Qr`` and every other documented edge stay. The taps are then cleared at every quarter edge from ``C + 1`` to
``N + 1``, and four cycles always hold one quarter edge between ``C + 1`` and ``N``.

The fault report's suggestion, ``edge_phase[2] | (reset & ~edge_phase[0])``, also loads at the edge after a quarter
edge. The testbench ran both conditions and could not tell them apart (Testbench, below): a load at the edge after a
quarter edge is always replaced one edge later by the load two edges before the next one, and ``reset_quarter`` is read
only at quarter edges. The condition with ``edge_phase[3]`` alone needs one gate in the layout, where the suggestion
needed an inverter and a NAND2, so it is the one kept.

Attempts
--------

Three layouts were run, each judged at the stage's own timer and by the distance check:

==========  ===============================  ==================================  =========  ====  =====================
run         load condition                   spares                              worst      nets  coverage of free
                                                                                 setup                spares
==========  ===============================  ==================================  =========  ====  =====================
qe1         ``~edge_phase[0]``, nearest      c25 ``inv1`` (12.12 um), c04        +5.678 ps  7     INVx1: 24 registers
            spares                           ``oai21`` (13.34 um)                                 up to 24.41 um;
                                                                                                  OAI21: 61 (1.4: 46)
qe2         ``~edge_phase[0]``, spares that  c25 ``nor2_1`` (13.01 um), c25      +5.673 ps  6     as release 1.4
            keep the coverage                ``nand2_1`` (13.82 um)
qe3         ``edge_phase[3]``, spares that   c25 ``nand2_1`` (13.82 um)          +5.671 ps  5     as release 1.4
            keep the coverage
==========  ===============================  ==================================  =========  ====  =====================

The worst setup of the level was +5.687 ps before, at the stage's timer. qe1 took the nearest spare of each function
as the release 1.4 stage does, and its inverter was the only INVx1 within 20 um of 24 registers, and its OAI21 that of
15 more. From qe2 on, the stage takes the nearest spare whose use leaves no more registers beyond 20 um of a free
spare of its own kind. qe3 is the stage as committed. In all three the worst hold stayed at +9.982 ps.

Testbench
---------

The patched testbench (``eco/quarter_reset/tb.patch``) adds the run ``quarter``. On every port, at both phases against
the quarter clock, it writes all 40 taps to random values from 500 to 2000, turns adaptation off, holds the residual at
0 and sends level +1 on every lane. It then gives the shortest soft reset that the register port allows: two
SOFT_RESET writes whose handshakes ``H`` and ``H'`` are four edges apart, the second presented while the response of
the first is pending. Phase 0 puts a quarter edge at ``C + 1``, as in the fault, and phase 1 puts one at ``C - 1``.
The bench derives the phase from the handshakes that its master saw and from its own count of edges since
``div_start``, and fails the run when the handshakes are not four edges apart or the clear edge lies at the other
phase.

After each pulse the run checks that ``ec_code`` is exactly 0 for the symbols sampled at ``N`` to ``N + 7`` (seen at
``N + 5`` to ``N + 12``). It waits for the port's bit in STATUS and reads every tap, each of which must read 0 with
OKAY. A check before the pulse makes sure that the written taps show in ``ec_code``, and the run ends with a count of
pulses, code cycles and tap reads per phase. The model comparison runs in every cycle as before. The edges of the
first two pulses of the run, as seen on ``reset_quarter`` and tap 0:

=======  ======  ======  ===========  ======  ======  ====================  =====================
phase    ``H``   ``H'``  quarter      ``C``   ``N``   taps cleared (1.5)    taps cleared (1.4)
=======  ======  ======  ===========  ======  ======  ====================  =====================
0        727     731     731, 735     730     734     731, 735              735
1        2073    2077    2075, 2079   2076    2080    2079                  2079
=======  ======  ======  ===========  ======  ======  ====================  =====================

The model of release 1.4 took a new request only at the half edge after a response was taken, whereas the slave takes
it at that edge (Interface, AXI4-Lite behaviour). The first version of the run therefore had the bench pass such a
write on to the model by hand. The model patch (``eco/quarter_reset/model.patch``) now serves the request at that
edge, and the bench no longer touches the model. The 14 runs of release 1.4 pass on the patched model, so none of
them presents a request at that edge.

The sign-off allows twelve runs, so the new checks also run after the soft reset run in one run,
``reset_soft_quarter``, which takes the place of ``reset_soft`` in the lists of both levels. ``quarter`` runs alone
from start-up in the four-state simulator.

On the release 1.4 RTL the run fails at the phase 0 pulse of every port and passes every phase 1 pulse (``make
quarter-bench-cases``)::

    quarter: cycle 739: port 0 ec_code is 0x81818181 for the symbols of N + 0 = 734, quarter edge at C + 1, wanted 0

Only the symbols of ``N`` are wrong, because release 1.4 clears the taps at ``N + 1``. The model comparison fails in
the same four cycles (``ec_code_p0 expected 0x0 seen 0x81818181``), and the taps read 0. The same run was tried once
on copies of the RTL with other load conditions:

==============================================  ===============================================================
load condition of ``reset_quarter``             ``quarter`` and ``reset_soft_quarter``
==============================================  ===============================================================
``edge_phase[2] | (reset & edge_phase[3])``     pass at both phases (release 1.5)
``edge_phase[2] | (reset & ~edge_phase[0])``    pass at both phases
``edge_phase[2] | (reset & edge_phase[1])``     fail at phase 0 with the release 1.4 message, pass at phase 1
``edge_phase[2]``                               fail at phase 0, pass at phase 1 (release 1.4)
==============================================  ===============================================================

Each new check was seen to fail once on a bad input, a copy of the testbench or RTL that was not kept:

=============================================  ========================================================================
bad input                                      first message
=============================================  ========================================================================
pulse placed at the other phase                cycle 731: port 0 clear edge 728 is at Q + 1, Q a quarter edge, wanted a
                                               quarter edge at C + 1
second write presented after the response      cycle 735: port 0 soft reset handshakes at 727 and 733, wanted 4 edges
                                               apart
taps written 0                                 cycle 717: port 0 ec_code is 0 before the soft reset, wanted the written
                                               taps in it
tap clear removed from the LMS                 cycle 773: port 0 tap 0 reads 0x28a with response 0, quarter edge at
                                               C + 1, wanted 0 and OKAY
``port_ready`` held low                        cycle 627: port 0 not ready 213 edges after the release edge 414, wanted
                                               ready
seven code cycles checked instead of eight     cycle 10821: phase 0 saw 4 pulses, 28 code cycles and 160 tap reads,
                                               wanted 4, 32 and 160
check started ten cycles late                  cycle 743: port 0 code check starts late, wanted it at N + 5 = 739
a read queued before the pulse                 cycle 722: port 0 master busy before the soft reset, wanted it idle
=============================================  ========================================================================

The four-state simulator passed all 16 runs (``make quarter-bench``, release 1.4's 14 runs with ``quarter`` and
``reset_soft_quarter``, run qb2). ``make quarter-bench-seeds`` runs both new runs again with the simulator's seeds 2 to
9, which change the tap values, and all 16 runs passed. The three targets take about 20 seconds together and run in
CI. ``quarter`` takes 10,837 cycles and ``reset_soft_quarter`` 14,257, below the bench's limit of 20,000.

The residual is held at 0 around every pulse, because the model leaves a sample taken across a datapath reset open.
The LMS update at the quarter edge inside the pulse, which release 1.4 made, is therefore not exercised, only the taps
that survive it. The pulse timing is the same for every seed.

Stops and cases
---------------

``make eco-quarter-cases`` (run qc1) runs the stage on seven bad inputs and greps each stop:

==================  ==========================================================================================
case                stop
==================  ==========================================================================================
register_renamed    register u_clocks.reset_quarter$_DFFE_PP_ not found
gate_changed        u_clocks.reset_quarter$_DFFE_PP_ is not loaded by an AO32 of (q, !phase2, !phase2) and
                    (phase2, reset)
distance            no free nand spare within 5 um of _76876_
coverage            each free nand spare within 20 um of _76876_ would leave more registers beyond 20 um of a
                    free spare of its kind: spare_c04_oai21 111
open_net            1 held nets changed in routing
short               6 rule violations left after routing
timing_tight        the change lost timing (max slack -74.34, start 5.69)
==================  ==========================================================================================

The coverage case gives every other free NAND-function spare within 20 um an output net, so that only cluster 04's
OAI21 is left. The tight case bounds the path from ``edge_phase[3]`` to ``u_lms.snapshot[29]`` at 610 ps, which
release 1.4 meets by about 9 ps and the change, which reroutes that register's QN net to the spare, misses by 74 ps.
The rule check's missing count and a routed net left without wire guard the router's own output, which no input of the
stage sets, so they have no case.

Rebuild
-------

On a new machine, make rebuilt releases 1.0 to 1.4 from commit 83ca712 in 440 s (run rb2). The release 1.4 stage
took the same 13 spares at the same distances and gave the same worst slacks as its record, and the release 1.4
partition's slack check run again gave the figures of its sign-off ip2 (setup +9.433 ps, hold +9.828 ps). The release
1.5 stage runs on that build.

Timing of the changed paths
---------------------------

From the sign-off's own timing of release 1.4 and release 1.5 (``make quarter-slack``, the release 1.4 slack check
run again and run qp2), in ps::

    endpoint                            corner  setup before  after   change   hold before  after   change
    u_clocks.reset_quarter$_DFFE_PP_/D  SS      175.7         319.7   +144.0   222.6        184.7   -37.9
    u_clocks.reset_quarter$_DFFE_PP_/D  TT      433.6         528.7   +95.1    149.8        117.4   -32.4
    u_clocks.reset_quarter$_DFFE_PP_/D  FF      572.2         647.7   +75.5    105.7        78.8    -27.0
    u_lms.snapshot[29]$_DFFE_PP_/D      SS      94.0          94.0    0        118.2        118.2   0
    u_lms.regressor[79]$_DFFE_PP_/D     SS      66.3          66.3    0        165.0        165.0   0

The select path, a NAND2 on two QN nets, is faster than the inverter on ``edge_phase[2]``'s QN that drove the AO32
before, so the register gains setup and loses hold. ``u_lms.snapshot[29]`` and ``u_lms.regressor[79]`` are the worst
endpoints behind ``edge_phase[3]``'s and ``edge_phase[2]``'s QN nets at the stage's timer, whose paths through those
nets lost 82 ps and 8 ps there (398.6 to 316.3 ps and 195.4 to 187.2 ps at SS). Their worst paths at the sign-off run
through other nets, so their slack did not move. The full table for both modes and the three corners is written to
``build/aec_port_quarter/changed_slack.rst``. The worst paths of the level:

==================  ==============  ==============  ========
mode, corner        release 1.4     release 1.5     change
==================  ==============  ==============  ========
setup func SS       +9.433          +9.423          -0.010
setup func TT       +103.960        +103.961        +0.001
setup func FF       +132.840        +132.840        0
hold func SS        +29.855         +29.855         0
hold func TT        +16.453         +16.453         0
hold func FF        +9.828          +9.828          0
setup shift SS      +956.810        +956.808        -0.002
setup shift TT      +969.980        +969.983        +0.003
setup shift FF      +976.310        +976.309        -0.001
hold shift SS       +29.855         +29.855         0
hold shift TT       +16.453         +16.453         0
hold shift FF       +9.828          +9.828          0
==================  ==============  ==============  ========

No worst setup or hold of any mode and corner fell by more than 0.01 ps, within the release's 0.1 ps.

Partition before and after
--------------------------

===================================  ====================  ==============================================
figure                               release 1.4 (ip2)     release 1.5 (qp2)
===================================  ====================  ==============================================
cells added, removed, moved, sized   0, 0, 0, 0            0, 0, 0, 0
nets rerouted (goal at most 5)       32                    5: the QN nets of ``edge_phase[2]`` and
                                                           ``edge_phase[3]``, the ``p2`` net, the tie net
                                                           ``spare_c25_low0`` and the new select net
wire length                          257,087 um            257,182 um
leakage at TT (goal 0.033917 mW)     0.029318 mW           0.029318 mW
internal at TT                       8.5931 mW             8.5933 mW
switching at TT                      6.7411 mW             6.7441 mW
total at TT (goal 16.028 mW)         15.3635 mW            15.3668 mW
drop VDD, VSS                        0.699%, 0.658%        0.699%, 0.658%
===================================  ====================  ==============================================

The frozen check compared the layout with the release 1.4 DEF and found no change in the ports, pins, pin order,
outline, placement, clock tree or base layers. The stage compared the other 47,727 nets' wiring shape by shape after
routing and found it unchanged, and the router's rule check found no violation on the whole layout. The sign-off's
equivalence check proved the layout equal to the synthesis of the patched RTL, and its gate-level simulation ran the
twelve runs, ``reset_soft_quarter`` among them, on the synthesized and the routed netlist. Lines and branches are
covered to 100%, and the mutants score 29 of 30 and 15 of 20 in control logic, with survivors of the kinds that
``runs/function.rst`` lists.

Top before and after
--------------------

The top's own layout is the release 1.3 file, and its sign-off reads the partition through the new views and report.

===================================  ====================  ==============================================
figure                               release 1.4 (it1)     release 1.5 (qt1)
===================================  ====================  ==============================================
cells added, removed, sized          0, 0, 0               0, 0, 0 (netlist, clock tree and logic kept)
leakage at TT (goal 2.6119 mW)       2.61182 mW            2.61182 mW
total at TT (goal 223.71949 mW)      220.857 mW            220.870 mW, with each partition at 15.367 mW
setup func SS, TT, FF                0 (latch), +109.28,   the same
                                     +190.69 ps
hold func SS, TT, FF                 +26.29, +15.66,       the same
                                     +9.13 ps
setup shift SS, TT, FF               +427.23, +602.65,     +427.25, +602.66, +698.71 ps
                                     +698.70 ps
drop VDD, VSS                        1.26%, 1.48%          1.26%, 1.48%
===================================  ====================  ==============================================

Verdicts::

    qp1  SIGNOFF PARTIAL aec_port_quarter (not signed off): 22 passed; not applicable: macros, antenna
    qp2  SIGNOFF PASS aec_port_quarter: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    qt1  SIGNOFF PASS aec_top_quarter: 30 passed; not applicable: antenna, rebuilt, faults, record
    qp3  SIGNOFF PASS aec_port_quarter: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

qp1 ran the logic, layout, deck, timing and goal checks on the stage's committed layout while the testbench was
still being finished. qp2 and qt1 are whole runs with ``--record``. qp2's rows in ``signoff.csv`` were lost from the
working copy by a checkout of that file, and qp3, the same whole run again with ``--record`` into a folder of its own,
wrote them again with the same figures and verdict (SIGNOFF PASS, 28 passed). qp2
started a minute before commit 21b7bf2 with the files that it committed. A first start of the top's sign-off failed
its LVS check ("aec_port is not drawn as in its library"), because the partition's views and the top's GDS had been
made from qe2's layout and not rebuilt after qe3's; it was stopped, ``make eco-quarter-views eco-quarter-top`` made
them again from qe3's layout, and qt1 passed. Lines and branches are covered to 100% in the partition and 99.1% and
98.5% at the top. The mutants score 29 of 30 and 15 of 20 in control logic in the partition, and 28 of 30 and 15 of 20
at the top.

Reports and hand-off
--------------------

The project's reports ran on the release 1.5 layouts (run qr1, ``make reports-quarter`` with the scripts of commit
21fef68, 419 s) and passed, each with its bad cases refused. Their tables in ``runs/`` now hold release 1.5. Against
run ms7 on release 1.4, a few arrivals in the insertion table and one cross-clock slack moved by 0.1 ps, and every
figure of the README's table stayed:

- flat timing in both modes at SS and FF: worst setup 0.0 ps (the lockup latch), worst hold +9.3 ps, port paths
  +12.2 ps and +24.6 ps at worst
- cross-clock: all 9 pairs timed, 8 with paths, no exception between two clocks
- insertion at SS 545.9 ps to partition flops and 565.4 ps to the top's ``clk_half``, skew 13.1 ps in a partition
  and 53.6 ps across the hierarchy
- the scan shift through all 18 chains, the Vt share (2.4%, 4.9%, 2.7%), the utilization and the drop per rail
  (0.98% VDD, 0.96% VSS in sum)

The distance check on release 1.5 (run qd1, ``make spare-distance``) gave the figures of release 1.4 at both levels:
AOI22 24.38 um and OAI21 24.27 um in the partition, XOR2 21.74 um at the top, every other kind within 20 um. The
hand-off of release 1.5 (run qh1, ``make handoff HANDOFF_RUN=qh1`` and ``make handoff-cases`` on the signed-off build,
commit 21fef68 with the records uncommitted) wrote its 37 files with the manifest. Its spare map lists the 14 used
spares of the partition and the kinds that miss 20 um, and every hand-off check passed, each with its bad cases
refused.

Not checked
-----------

- The quarter runs hold the residual at 0 around each pulse, so the LMS update that release 1.4 made at the quarter
  edge inside the pulse is not exercised. Their pulse timing is the same for every seed, and they give no soft reset
  of another port or ``rst_n`` during the pulse.
- The fault report's load condition and the kept one cannot be told apart by any test here, and the kept one was
  chosen for needing one gate. The load at the edge after a quarter edge, which the report's condition adds, has no
  effect on any quarter edge.
- The stage's rule-check count and a routed net left without wire guard the router's own output, so they have no
  case, as in release 1.4.
- The stage's timer was used for the attempts. The sign-off judged qe3 alone.
- On the new machine the release 1.4 partition's sign-off ran again for its slack check only, whose figures
  ``quarter-slack`` reads; its other checks were not run again.
- The mutants' survivors are of the kinds that ``runs/function.rst`` lists, the ``clk_half`` reset transfer register
  inverted among them, whose cause ``runs/function.rst`` gives (probe mh1).

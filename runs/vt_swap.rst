Release 1.2 leakage recovery
============================

Release 1.2 lowers leakage by swapping cells of the signed-off release 1.1 layouts to a slower flavour of the same
footprint (Specification, Release 1.2). Placement and wires are those of release 1.1. Make rebuilds release 1.0 and
the clamp ECO of release 1.1 from the committed sources, and the swap runs on them as a scripted stage
(``eco/vt_swap``).

Baseline
--------

The sign-off's power check ran alone on the release 1.1 layouts of both levels, at its own power corner (TT) and, with
``-D power_corner=SS``, at the slow corner (runs vb1 to vb4). Leakage by flavour is summed from the check's table of
instances. These are the release 1.1 figures of every comparison below.

===========================  ===============  ===============  ===============  ===============
figure (mW)                  partition TT     partition SS     top TT           top SS
===========================  ===============  ===============  ===============  ===============
run                          vb1              vb2              vb3              vb4
total                        16.028           13.686           223.719          222.694
internal                     9.091            7.864            101.444          100.667
switching                    6.869            5.259            3.515            2.802
leakage                      0.0678           0.5624           2.6487           3.1128
leakage, LVT cells           0.0423           0.4073           0.0250           0.2495
leakage, SLVT cells          0.0255           0.1551           0.0457           0.2854
leakage, memories            -                -                2.5780           2.5780
===========================  ===============  ===============  ===============  ===============

The partition has 39,926 LVT and 2,498 SLVT cells, the top 18,371 and 2,873 of its own. The SLVT cells, 5.9% of the
partition's cells, gave 38% of its leakage. At the top the memories' own views give 97.3% of the leakage, the same at
both corners since they have a typical view alone, and the top's own cells 0.0707 mW at TT. The partitions add no
leakage to the top's figure, since their views carry none, and their power comes in as the macro power of their own
runs.

Guard band
----------

The swap judges timing in the router's timer with the slow and fast corners loaded together, on the start's extracted
parasitics. What is on record of that timer against the sign-off's: on the release 1.1 partition it read the worst
setup endpoint at 5.334 ps, which the sign-off signed off at 9.075 ps, and the worst hold at 9.978 ps against 9.843 ps
(run e1 and run se1); on the top it read the worst hold at 5.699 ps against 8.222 ps (run r4 and run se2). A swapped
path therefore keeps 15 ps in the router's timer: the 9.1 ps that release 1.1 signed off plus the widest difference on
record, 3.7 ps, with a margin. An endpoint already under 15 ps keeps its start slack, less at most 0.5 ps while it stays
0.5 ps clear of the level's start worst, because a slower register has less clock pin load and so moves the clock of
its leaf and the leaves near it by tenths of a picosecond. The figure and its reason stand in
``eco/vt_swap/aec_port.tcl``.

Attempts
--------

Each step below was judged in the router's timer and, from vt2 on, with the project's flat timing and the hand-off's
view checks. The leakage is the router's at TT with no activity, on the partition.

======  ==========  ===========================================================  ==================================
run     commit      change                                                       result
======  ==========  ===========================================================  ==================================
vt1     83e54e2*    logic swapped, registers kept, rounds of 300 to 15 ps        62.9 to 31.2 uW (-50.4%)
vt2     83e54e2*    registers swapped too, after logic; the top swapped          27.3 uW (-56.6%); flat timing
                    against the partitions' views                                -243.9 ps
vt3     83e54e2*    the top's cells on paths into the partitions kept            flat timing -8.6 ps
vt4     a2f5e32     the partition's port paths kept; registers before logic;     25.0 uW (-60.3%); flat timing
                    a second pass over the logic rounds                          +7.6 ps at the ports; a top
                                                                                 view 7.2 ps off
vt5     61405be     the top's own port paths kept                                flat +21.3 ps at the ports,
                                                                                 views within 5 ps
sf5     a2f5e32     sign-off of the partition of vt4                             FAIL: frozen, electrical
vt6     17ebcfb     clock gates, clock-net loads and scan enable trees kept      26.2 uW (-58.4%)
======  ==========  ===========================================================  ==================================

- vt1 showed the target within reach from logic alone, by 0.4 points. The rounds had first failed for two reasons:
  the timer drops the parasitics of a swapped cell's nets, which read as 279 unannotated drivers and -55.8 ps after 200
  swaps, so the script now reads the start's parasitics again after each round; and the names of the database carry
  escapes where the timer's do not, so a register's leaf was never found. Both are fixed in the committed script.
- vt2 swapped the top's rst_n and scan_in buffers against the partitions' views. Flat timing of both levels then read
  -243.9 ps on ``rst_n`` to ``u_port3/u_clocks.u_reset_sync.first_stage`` (1,224.5 ps of arrival in an RVT buffer chain
  against a 1,000 ps bound), because the partition's ``rst_n`` arc is about 310 ps early (README, Known limits), and
  -77.2 ps on ``scan_in[15]`` to ``u_port3``. In vt3, with the top's cells on paths into the partitions kept, the
  partition's own swap of its port paths still left -8.6 ps on ``scan_in[15]``, because release 1.1's flat timing kept
  only 12.6 ps at the ports, less than the budgets' split shows inside the partition. From vt4 the cells on the
  partition's paths from its data inputs and to its outputs keep their flavour, and registers, which leak about three
  times a logic cell, take slack before logic.
- vt4 left flat timing at +7.6 ps at the ports, and the hand-off's check of the top's views failed
  (``fail: SS s_axi_arvalid hold fall: view 354.2 ps, flat 347.1 ps, -7.2 ps``, tolerance 5 ps). The top's own AXI4-Lite
  port paths had been swapped. With the cells on the top's paths from and to its pins kept, flat timing kept +21.3 ps
  at the ports and every view group came within 5 ps (vt5).
- sf5 failed two checks of the sign-off. ``frozen`` found the three LMS clock gates swapped
  (``u_lms.group_gate[0].u_gate.u_icg (was ICGx2_ASAP7_75t_L ..., is ICGx2_ASAP7_75t_R ...)``), because the clock
  network was keyed by the database's escaped names and traced only through outputs of the signal type.
  ``electrical`` found 32 scan-enable pins over the slew limit (``load_slew7177/A 0.3258 ns (at most 0.32)``), because
  case analysis holds ``scan_en``, so the router's timer gives its net no transition and the swap's own check of slew
  misses could not see it. vt6 keeps the clock network by the timer's names, the buffers and inverters of the
  ``scan_en`` and ``scan_mode`` trees, and every cell that loads a clock net at a data pin. The last of these showed when
  the clock gates came back to LVT: a logic round then failed its floors by 0.56 ps on LMS tap registers, because
  logic on a divider's feedback loads the divided clock's net.

Swap
----

``make eco-vt-port eco-vt-views eco-vt-top`` at commit 17ebcfb (run vt6), 8 threads, about 4 minutes for both levels
with their views and GDS. The partition's rounds, setup and hold in ps as the router's timer reads them::

    clock network: 232 cells kept as they are
    held by the level: 2934 cells
    round logic SL 300 ps:   442 swapped,    2 taken back in 2 passes, worst setup 5.36 ps, hold 9.98 ps
    round register L 300 ps:  1179 swapped,  176 taken back in 8 passes, worst setup 5.40 ps, hold 10.01 ps
    round logic L 300 ps:  6332 swapped,   10 taken back in 2 passes, worst setup 5.70 ps, hold 9.98 ps
    round logic L  15 ps:  3054 swapped, 3047 taken back in 7 passes, worst setup 5.70 ps, hold 9.98 ps
    round logic L  15 ps:  4206 swapped, 4206 taken back in 8 passes, worst setup 5.70 ps, hold 9.98 ps
    swapped: 28109 cells, 9654 taken back for good
    flavours after: slvt 1045, lvt 13054, rvt 28077
    eco: worst max slack 5.699, start 5.334
    eco: worst min slack 9.982, start 9.978

The second ``L 15 ps`` line is the last round of the second pass over the logic rounds. The script's own count of
28,109 swapped cells leaves out 761 SLVT cells that kept their LVT swap when their RVT swap was taken back; the
component lists below give 28,870, as the sign-off's frozen check does.

Commit ee7add1 later corrected three comments of ``swap.tcl``. The partition's swap, run again from it at 8 threads,
wrote a DEF equal byte for byte to that of vt6. Commit d1c0ca1 moved the reading of the start, the set of pin-path
cells and the finish, which both level scripts repeated, into ``swap.tcl``. Both levels' swaps run again from it wrote
the DEF, netlist and SPEF of vt6 byte for byte, with the same round lines.

Commit 78a07c6 has the script count the cells whose flavour changed, by change, as the frozen check does, beside the
count of swaps that stood (which names the second pass's take-backs for what they are). Both levels' swaps run again
from it at 8 threads (runs vc1 and vc2, 123 s and 31 s) wrote the release 1.2 DEF, netlist and SPEF byte for byte, and
their new lines equal the counts taken from the start's and final layouts' component lists::

    vc1  flavours changed: slvt to lvt 793, slvt to rvt 660, lvt to rvt 27417, other 0, total 28870
    vc2  flavours changed: slvt to lvt 76, slvt to rvt 1737, lvt to rvt 8589, other 0, total 10402

Swaps by kind, from the start's and the final layout's component lists:

================================  =========  ======
swap                              partition  top
================================  =========  ======
SLVT to LVT, logic                793        76
SLVT to RVT, logic                660        1,737
LVT to RVT, logic                 24,509     7,782
LVT to RVT, registers             2,908      807
kept: clock network               232        171
kept: port and boundary paths,    2,934      9,348
scan enable trees
================================  =========  ======

Partition before and after
--------------------------

Release 1.1 from runs vb1, vb2 and se1; release 1.2 from the recording sign-off sv1 (TT) and run vp1 (SS).

===================================  ====================  ====================
figure                               release 1.1           release 1.2
===================================  ====================  ====================
leakage at TT (goal 0.033917 mW)     0.0678 mW             0.0288 mW (-57.6%)
leakage at SS                        0.5624 mW             0.2525 mW (-55.1%)
internal at TT                       9.091 mW              8.592 mW
switching at TT                      6.869 mW              6.736 mW
total at TT (goal 16.028 mW)         16.028 mW             15.356 mW
total at SS                          13.686 mW             12.497 mW
leakage at TT of LVT, SLVT, RVT      42.3, 25.5, - uW      15.2, 10.6, 3.0 uW
cells LVT, SLVT, RVT                 39,926, 2,498, 0      13,302, 1,045, 28,077
SLVT share                           5.9%                  2.5%
setup func SS, TT, FF                +9.075, +104.3,       +9.443, +104.0,
                                     +132.9 ps             +132.7 ps
hold func SS, TT, FF                 +29.9, +16.5, +9.8    +29.9, +16.5, +9.9
setup shift SS, TT, FF               +956.8, +970.1,       +956.8, +970.0,
                                     +976.4 ps             +976.3 ps
hold shift SS, TT, FF                +29.9, +16.5, +9.8    +29.9, +16.5, +9.9
drop VDD, VSS                        0.73%, 0.68%          0.70%, 0.66%
===================================  ====================  ====================

The frozen check compared the swapped partition with the release 1.1 DEF and found no change in the ports, pins, pin
order, outline, placement, clock tree or logic, nor on any of the layers M1 to M6 and V1 to V5: cells added, removed
and moved 0, nets rerouted 0, cells resized 28,870. The worst setup rose by 0.37 ps and the worst hold by 0.02 ps.

Verdict of sv1::

    PASS  frozen       18 of 18 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS aec_port_vt: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Top before and after
--------------------

Release 1.1 from runs vb3, vb4 and se2; release 1.2 from the recording sign-off sv2 (TT) and run vp2 (SS). The
top's own cells are those that its sign-off places, without the partitions and the memories.

===================================  ====================  ====================
figure                               release 1.1           release 1.2
===================================  ====================  ====================
leakage at TT (goal 1.324328 mW)     2.6487 mW             2.6115 mW (-1.4%)
leakage at SS                        3.1128 mW             2.8545 mW (-8.3%)
leakage at TT of the own cells       70.7 uW               33.5 uW (-52.6%)
leakage at TT of LVT, SLVT, RVT      25.0, 45.7, - uW      14.0, 18.1, 1.4 uW
internal at TT                       101.444 mW            101.294 mW
switching at TT                      3.515 mW              3.497 mW
total at TT (goal 223.71949 mW)      223.719 mW            220.828 mW
total at SS                          222.694 mW            219.510 mW
cells LVT, SLVT, RVT                 18,371, 2,873, 0      9,858, 1,060, 10,326
SLVT share of the own cells          13.5%                 5.0%
setup func SS, TT, FF                0 (latch), +109.2,    0 (latch), +109.3,
                                     +190.7 ps             +190.7 ps
hold func SS, TT, FF                 +26.4, +15.8, +8.2    +26.3, +15.7, +9.1
setup shift SS, TT, FF               +427.7, +603.0,       +427.2, +602.6,
                                     +699.1 ps             +698.7 ps
hold shift SS, TT, FF                +26.4, +15.8, +8.2    +26.3, +15.7, +9.1
drop VDD, VSS                        1.27%, 1.53%          1.26%, 1.48%
===================================  ====================  ====================

The macro power of the top includes each partition at the power of its own run, so the partitions' 0.67 mW each come
in there. The frozen check compared the swapped top with its release 1.0 DEF, which release 1.1 keeps, so this time
every physical kind was compared: no change in the ports, pins, pin order, outline, placement, clock tree or logic,
nor on any of the layers M1 to M7 and V1 to V6, with 10,402 cells resized. That closes the limit of release 1.1, whose
top could only be compared by its logical kinds.

The top's leakage target is out of reach of a swap. The 16 history banks and 4 tap stores leak 2.578 mW by their own
views at every corner, 97.3% of release 1.1's figure, and a swap changes only the top's own cells, whose whole leakage
was 0.0707 mW. A top whose own cells leaked nothing would read 2.578 mW, 2.7% under release 1.1's figure. The swap took
the own cells' leakage down by 52.6%, and the target stays in ``signoff/pending`` with this figure and cause.

Verdicts::

    sv1  SIGNOFF PASS aec_port_vt: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    sv2  FAIL  goals        12 of 13 items passed
             fail leakage_power_mw: 2.6115 (at most 1.3243)
         SIGNOFF FAIL aec_top_vt (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults,
         record

sv2 began before ``signoff/pending`` held the top's leakage row, so its verdict is FAIL where the row would make it
OPEN. The release run rl6 read the row and marked the goal open.
Both recording runs wrote their rows to ``runs/signoff.csv``.

Project reports on the release 1.2 layouts
------------------------------------------

Run vr1 (``make reports-vt``, commit ba5d807) ran every report on the swapped layouts, and each refused its bad case.
The drop per rail needed both sign-offs' solved voltages and ran again once sv2 had them.

=================================  ====================================  ====================================
report                             release 1.1 (ms3)                     release 1.2 (vr1)
=================================  ====================================  ====================================
flat timing, func SS               setup 0.0 (latch), hold +25.5 ps,     setup 0.0 (latch), hold +25.4 ps,
                                   ports +12.6 and +87.1 ps              ports +12.2 and +87.1 ps
flat timing, func FF               +189.1 and +5.7 ps                    +189.1 and +9.3 ps
flat timing, shift SS and FF       hold +20.8 and +5.7 ps                hold +20.4 and +9.3 ps
cross-clock table                  9 pairs timed, none false             9 pairs timed, none false
insertion, clk_core flops at SS    545.9 ps                              545.9 ps
skew in a partition, across        13.0 and 53.4 ps                      13.2 and 53.6 ps
scan shift                         18 chains                             18 chains
reset X check                      both netlists pass                    both netlists pass
SLVT, partition, top, all          5.9%, 13.5%, 6.7%                     2.5%, 5.0%, 2.7%
utilization at the floorplan       57.8%                                 57.8% (the same floorplan)
drop, both levels VDD and VSS      1.02%, 1.00%                          0.98%, 0.96%
=================================  ====================================  ====================================

The ports' setup in flat timing fell by 0.4 ps, on a path that the partition's swap did not judge. The top's views
came within 5 ps of flat timing in every pin group, and the chip-side constraints within 2.0 ps at every residual and
AXI4-Lite port, in the hand-off run vh1.

DRC and LVS
-----------

The flow's KLayout deck for the kit has no width or spacing rule on the threshold implant layers. Its one rule between
flavours, ``VT.AUX.2``, forbids LVT, SLVT and SRAMVT layers to overlap. Releases 1.0 and 1.1, in which LVT and SLVT
cells abut, pass it, and the kit's RVT layouts draw none of those layers (no shape on layers 97, 98 or 110 of their
GDS). The swap therefore needs no rule on which flavours may abut, and drc and lvs passed at both levels in sv1 and
sv2.

The swap script's own stops
---------------------------

``make eco-vt-cases`` runs the unchanged swap script of the partition on bad inputs kept in ``tests/cases/`` and
requires each stop's own message. It ran at commit d1c0ca1 in 5 minutes at four threads and passed:

====================  ======================================================  ======================================================
stop                  bad input                                               message
====================  ======================================================  ======================================================
clock network         every clock pin of release 1.1 disconnected             ``clock network traced to 0 cells, too few to be the
                                                                              tree``
twin in the views     a session without the RVT views (``FLAVOURS`` of LVT    ``INVx1_ASAP7_75t_L has no INVx1_ASAP7_75t_R in the
                      and SLVT)                                               views``
nothing to swap       every standard cell already RVT                         ``no cell can take a slower flavour``
electrical misses     a 200 ps transition limit in a copy of the              ``slew, capacitance and fanout misses went from 0 0 0
                      constraints, which release 1.1 meets (198 ps)           to 287 0 0``
end check             the start's parasitics read in fF where they are pF     ``the swap lost timing (max slack -254.43..., start
                                                                              70.81...)``
round under floor     none reaches it                                         ``round ... paths under their floor``
cell moved or added   none reaches it                                         ``a cell moved or was added``
====================  ======================================================  ======================================================

A round that cannot keep its floors is taken back whole, which returns the netlist to the one that the round before
it passed with, and the parasitics read again are the same, so no input can leave a round under its floor after that.
A twin keeps the footprint and origin of the cell it replaces, so no input can move a cell. Both stops stay as guards
against a change of the router. The top's script shares these procedures and has no cases of its own.

Release runs and CI
-------------------

``signoff run --release`` passed on the partition (run rl5), and on the top it matched every recorded figure and
refused the open leakage goal, which a release may not carry (run rl6)::

    SIGNOFF PASS aec_port_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

    FAIL  goals        12 of 13 items passed
            fail leakage_power_mw: 2.6115 (at most 1.3243) [open: ...]
    PASS  record       22 of 22 items passed
    SIGNOFF FAIL aec_top_vt (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

The hand-off of release 1.2 (run vh1) built the top's views from the swapped top with the swapped partition's views,
compared both levels' views with flat timing (every group within 5 ps, the partition's ``rst_n`` arc listed without a
verdict as before) and the chip-side constraints with flat timing (every residual and AXI4-Lite port within 2.0 ps),
and wrote a manifest of 35 files. It ran again at commit cd7e9c5 (run vh2), which the manifest names with release
1.2: the top's views came within 3.4 ps of flat timing (``s_axi_arvalid`` hold at SS, as in release 1.1), the
chip-side constraints within 1.8 ps, and ``make handoff-cases`` refused every bad case, the copy of the chip-side
constraints without its multicycle pairs among them (``fail: SS s_axi_arready setup: view -157.2 ps, flat 842.9 ps,
-1000.1 ps``). CI passed from a clean clone of commit ba5d807 (run ci12, ``runs/ci.rst``).

``make signoff`` from a clean clone of commit 7ecf1ad rebuilt release 1.2 and ran the six configurations (run ms5,
``runs/release.rst``): five SIGNOFF PASS and aec_top_vt OPEN on its leakage goal alone, every record check passed.

The guard band at every endpoint
--------------------------------

The guard band was derived from the worst setup and hold endpoint of each level. Run vg2 (``make eco-vt-guard``,
commit 2931073) measured it at every endpoint instead: it reads each swapped level as the swap's timer did, both
corners and one set of parasitics, and compares its slack with the sign-off's endpoint tables of sv1 and sv2 in both
modes. Each figure is the widest difference, this timer's slack less the sign-off's, over the endpoints that this timer
reads under 30 ps, under 100 ps and at any slack. A swap stops at 15 ps in this timer, so the endpoints under 30 ps are
those that it can bring near the guard band. Run vg1 (commit c275370) measured the func mode alone, with the same
figures.

==================================  =========  ============  =============  ==========
level, mode, check, corner          endpoints  under 30 ps   under 100 ps   all
==================================  =========  ============  =============  ==========
partition, func, setup, SS          8,651      -3.5 ps       -2.1 ps        +6.9 ps
partition, func, setup, FF          8,651      none          none           +6.9 ps
partition, func, hold, SS           8,650      -0.3 ps       +4.3 ps        +8.5 ps
partition, func, hold, FF           8,650      +2.1 ps       +6.1 ps        +6.1 ps
partition, shift, setup, SS and FF  8,651      none          none           +6.9 ps
partition, shift, hold, SS          8,650      -0.3 ps       +7.0 ps        +8.5 ps
partition, shift, hold, FF          8,650      +5.2 ps       +6.1 ps        +6.1 ps
top, func, setup, SS                7,125      0.0 ps        +2.9 ps        +10.5 ps
top, func, setup, FF                7,125      none          none           +6.4 ps
top, func, hold, SS                 7,119      -0.9 ps       +6.8 ps        +31.6 ps
top, func, hold, FF                 7,119      +5.9 ps       +11.6 ps       +16.9 ps
top, shift, setup, SS               7,123      none          none           +6.1 ps
top, shift, setup, FF               7,123      none          none           +6.4 ps
top, shift, hold, SS                7,117      -0.9 ps       +10.1 ps       +30.3 ps
top, shift, hold, FF                7,117      +5.9 ps       +17.6 ps       +17.6 ps
==================================  =========  ============  =============  ==========

The guard band leaves 5.9 ps of setup and 5.2 ps of hold above the partition's release 1.1 figures, and 6.8 ps of
hold above the top's. In the func mode, which the swap judges, this timer read at most 2.1 ps more than the sign-off
near the guard band in the partition. In the top one endpoint read 5.9 ps more in both modes, the scan input of
``port_logic[2].u_hist_packer.write_data[12]`` at FF (27.4 ps against 21.5 ps), and every other one at most 2.3 ps
more in the func mode. In the partition's shift mode the widest near the guard band, 5.2 ps, lies on paths from the
input pins (``cfg_tx_level[19]`` to ``u_config.tx_level[19]``, 27.7 ps against 22.5 ps, and ``hist1_*`` to the
second aligner), whose input delay follows a clock arrival that each timer finds for itself (README, Known limits)
and whose cells keep their flavour. The difference grows with the slack, up to 31.6 ps on ``u_port3/cfg_tx_level[6]``
hold at SS (514.8 ps against 483.2 ps), far from where a swap stops. The 15 ps guard band therefore covers every
func endpoint that a swap could bring near it, with 0.9 ps to spare at the top's worst. The comparison refuses a table
with an endpoint that the layout lacks (``make eco-vt-guard-cases``, ``endpoint
u_clocks.u_reset_sync.first_stage$_DFF_P_/Z has no path in this timer``).

Not checked and weak
--------------------

- The router's timer skips three XOR and XNOR arcs of the RVT fast Liberty (``STA-1122``, the linked cell has no such
  group) when both corners are loaded, so the swap's hold check at FF does not see them. The sign-off times one corner
  at a time.
- The swap judges the func mode alone. The sign-off's shift setup moved by 0.04 to 0.1 ps and its shift hold as the
  func hold (table above), but no run of the swap script reads the shift constraints.
- The guard band was derived from two endpoints of record, the worst setup and hold of each level, and measured at
  every endpoint of both modes only after the swap (run vg2).
- The partition's port paths keep their flavour because only flat timing can judge them. A flat session of both levels
  could swap some of them.

Release 1.4 idle transmit code
==============================

Release 1.4 makes every lane of ``tx_code`` idle at 512 while a port's datapath is in reset and until its first codes
appear, as a change of the metal and via masks alone on the release 1.3 layouts (Specification, Release 1.4). The
stage (``eco/tx_idle/aec_port.tcl``) runs on the routed release 1.3 partition with its extracted parasitics at SS and
FF, and ``signoff/aec_port_idle.toml`` and ``signoff/aec_top_idle.toml`` judge both levels against release 1.3 as a
frozen start. The top's own layout is release 1.3's, and only its GDS takes the changed partition.

Testbench
---------

The patched testbench (``eco/tx_idle/tb.patch``) checks, cycle by cycle and apart from the model, that every lane of
``tx_code`` is 512 and ``ec_code`` 0 from the edge at which a port's datapath is cleared until five edges after the
last such edge, that the first codes then appear exactly in the sixth cycle with the written levels, that a port's
soft reset in traffic leaves the other three ports' codes on the model, and that ``axi_rst_n`` alone never idles a
code. The written levels lie on both sides of 512 (511 - p and 513 + p), so that no real code reads as idle. The
patched model predicts 512 in the same cycles, so every other run also compares the idle codes. The sign-off allows
twelve runs, so the idle checks run after the clamp run in one run, ``clamp_idle``, where the datapath is put into
reset by ``rst_n`` in traffic, since a second start-up would pulse ``div_start`` while the datapath still ran.

On the release 1.3 RTL the run fails at its first check (``make idle-bench-cases``)::

    idle: cycle 20: port 0 tx_code lane 0 is 0 in reset, wanted 512

Ten faults put into copies of the 1.4 RTL are kept as cases (``tests/cases/tx_idle_faults.txt``, ``make
idle-fault-cases``, run if1), and the ``idle`` run refuses each with its own message:

==================  ==================================================================================================
fault               first idle message
==================  ==================================================================================================
value_511           cycle 20: port 0 tx_code lane 0 is 511 in reset, wanted 512
stage6_zero         cycle 20: port 0 tx_code lane 0 is 0 in reset, wanted 512
stage5_zero         cycle 100: port 0 tx_code lane 0 is 0 in cycle 1 after the reset ended, wanted 512
lane3_zero          cycle 20: port 0 tx_code lane 3 is 0 in reset, wanted 512
ec_set              cycle 20: port 0 ec_code is 0xffffffff while idle, wanted 0
stage5_reset_only   cycle 101: port 0 tx_code lane 0 is 100 in cycle 2 after the reset ended, wanted 512
soft_reset_missed   cycle 446: port 0 tx_code lane 0 is 511 in reset, wanted 512
axi_resets_port     cycle 766: port 0 tx_code lane 0 is 512 with axi_rst_n alone, wanted 511 or 640
first_codes_late    cycle 105: port 0 first tx_code lane 0 is 512, wanted 100
soft_reset_shared   cycle 446: port 1 codes left the model beside the soft reset 0x1
==================  ==================================================================================================

``scripts/fault_edit.py`` puts each fault in and stops where the old text is not in the file exactly once; the same
target sees it refuse text that is absent, text that stands seven times and a case that is not listed. Run once with
``IDLE_FAULTS`` set to a table whose only fault changed a comment, the target failed ("fault comment_only passed the
idle checks"), and once more on a table whose expected message did not match the log; the script also refused a
table with an unknown line and a case without old text. The ten take in, as new edits, the seven kinds of fault first
tried for release 1.4 in copies that were not kept: code 0 in reset, stage 5 left at 0, stage 5 not gated after the
reset, the first codes a cycle late, ``ec_code`` not 0, one port's soft reset reaching another, and ``axi_rst_n``
idling a port.

The four-state simulator passed all 14 runs (``make idle-bench``, the release 1.0 list with ``clamp``, ``idle`` and
``clamp_idle``). ``make idle-bench-seeds`` (run is1) runs ``idle`` and ``clamp_idle`` again with the simulator's seeds 2
to 9, which change the random symbols (the clamp counts differ from seed to seed), and all 16 runs passed. Both
targets take about ten seconds and run in CI.

Gate change and spares
----------------------

The stage reads the stage 6 NOR2s and the stage 5 clear from the release 1.3 netlist and stops where one differs
(Specification, Release 1.4). It does not check that the old stage 5 data already holds the load, which the
equivalence check of the sign-off proves. It took 13 spares, the nearest free one of each needed function to each
register:

==================  ===================================================  ============================
use                 spares (lanes 0 to 3)                                distance (um)
==================  ===================================================  ============================
stage 5 inverter    c20 ``nor2_1``, ``nor2_0``, ``inv3``, ``inv1``       7.75, 7.37, 7.56, 7.45
stage 5 NAND2       c20 ``aoi22``, ``oai21``, ``nand2_0``, ``nand2_1``   7.64, 6.18, 6.45, 7.37
reset inverter      c06 ``nor2_1`` (shared)                              16.09
stage 6 NAND2       c23 ``oai21``, ``nand2_0``, ``aoi22``,               15.25, 15.20, 15.90, 15.58
                    c06 ``nand2_1``
==================  ===================================================  ============================

Attempts
--------

Four ways of drawing the stage 6 reset's inverse were run, each judged at the stage's own timer (slow and fast corners
loaded) before any sign-off:

- The inverse-polarity net of the reset tree with a pin nearest to each NAND2 took ``net2911``, ``net2895`` and
  ``net2918``. Worst slack held (+5.686 ps against +5.689), but ``net2895`` arrives late and left ``tx_code[19]`` with
  73 ps of setup at SS, 411 ps less than before.
- The net of that polarity that arrives first, by its arrival plus 1.76 ps a micron to its nearest pin, took the root
  net ``net2837``, whose 17 loads span the partition. Routed again with its new pin it came to 186 um, and the
  partition's worst setup fell to +0.270 ps. The stage stopped at its timing rule.
- One spare inverter on the NOR2s' own reset net, shared by the four NAND2 gates, keeps the reset on the branch it had.
  This is the stage as committed.
- Taking each spare where its kind stays within 20 um of every register near it, ahead of the nearest, chose a NAND2 of
  cluster 02 at 19.95 um and still left AOI22 and OAI21 beyond 20 um (21.95 to 24.38 um), so it was not kept.

The first attempt took only ``INVx1`` and ``INVx3`` cells as inverters, so lanes 2 and 3 of stage 5 took cluster 23's,
17 um of wire from their NAND2 gates in cluster 20. From the second attempt on, a NOR2 with both inputs on one net
also serves as an inverter, and cluster 20 serves all four stage 5 registers.

Timing of the changed paths
---------------------------

From the sign-off's own timing of release 1.3 and release 1.4 (``make changed-slack``, runs sp2 and ip2), in ps::

    endpoint                         corner  setup before  after   change   hold before  after   change
    u_codes.tx_scaled[9]$_DFF_P_/D   SS      303.1         211.5   -91.5    112.8        148.5   +35.7
    u_codes.tx_scaled[19]$_DFF_P_/D  SS      308.9         215.7   -93.2    111.3        149.4   +38.0
    u_codes.tx_scaled[29]$_DFF_P_/D  SS      307.3         231.5   -75.8    113.0        143.7   +30.7
    u_codes.tx_scaled[39]$_DFF_P_/D  SS      304.6         233.2   -71.5    113.2        141.5   +28.4
    u_codes.tx_code[9]$_DFF_P_/D     SS      493.1         405.9   -87.2    86.2         108.6   +22.4
    u_codes.tx_code[19]$_DFF_P_/D    SS      492.6         384.1   -108.5   87.7         112.2   +24.5
    u_codes.tx_code[29]$_DFF_P_/D    SS      483.2         390.4   -92.8    85.9         106.2   +20.3
    u_codes.tx_code[39]$_DFF_P_/D    SS      481.4         392.4   -89.0    87.4         110.2   +22.8
    u_codes.tx_scaled[9]$_DFF_P_/D   FF      641.9         598.8   -43.1    51.6         70.9    +19.3
    u_codes.tx_code[19]$_DFF_P_/D    FF      726.8         679.4   -47.4    34.7         46.3    +11.6

The full table for both modes and the three corners is written to ``build/aec_port_idle/changed_slack.rst``. Each
changed path passes two spare gates and loses 72 to 109 ps of setup at SS, within two of release 1.3's 60 ps
allowances, and gains hold at every corner. The worst paths of the level lie elsewhere:

==================  ==============  ==============  ========
mode, corner        release 1.3     release 1.4     change
==================  ==============  ==============  ========
setup func SS       +9.437          +9.433          -0.004
setup func TT       +104.030        +103.960        -0.070
setup func FF       +132.740        +132.840        +0.100
hold func SS        +29.855         +29.855         0
hold func TT        +16.453         +16.453         0
hold func FF        +9.862          +9.828          -0.034
setup shift SS      +956.810        +956.810        0
setup shift TT      +969.980        +969.980        0
setup shift FF      +976.310        +976.310        0
hold shift SS       +29.855         +29.855         0
hold shift TT       +16.453         +16.453         0
hold shift FF       +9.862          +9.828          -0.034
==================  ==============  ==============  ========

No worst setup or hold of any mode and corner fell by more than 0.07 ps, within the release's 0.1 ps.

Partition before and after
--------------------------

===================================  ====================  ==============================================
figure                               release 1.3 (sp2)     release 1.4 (ip2)
===================================  ====================  ==============================================
cells added, removed, moved, sized   494, 0, 0, 0          0, 0, 0, 0
nets rerouted (goal at most 32)      74 (new tie nets)     32: 10 design nets, 5 tie nets, 13 new nets, 4
                                                           old stage 6 data nets gone
wire length                          256,891 um            257,087 um
leakage at TT (goal 0.033917 mW)     0.029319 mW           0.029318 mW
internal at TT                       8.5916 mW             8.5931 mW
switching at TT                      6.7367 mW             6.7411 mW
total at TT (goal 16.028 mW)         15.3576 mW            15.3635 mW
drop VDD                             0.699%                0.699%
===================================  ====================  ==============================================

The frozen check compared the layout with the release 1.3 DEF and found no change in the ports, pins, pin order,
outline, placement, clock tree or base layers (the same cells in the same places, fill included). The stage compared
every one of the other 47,703 nets' wiring shape by shape after routing and found it unchanged, and the router's rule
check found no violation on the whole layout.

Top before and after
--------------------

The top's own layout is the release 1.3 file, and its sign-off reads the partition through the new views and report.

===================================  ====================  ==============================================
figure                               release 1.3 (st1)     release 1.4 (it1)
===================================  ====================  ==============================================
cells added, removed, sized          256, 0, 0             0, 0, 0 (netlist, clock tree and logic kept)
leakage at TT (goal 2.6119 mW)       2.61182 mW            2.61182 mW
total at TT (goal 223.71949 mW)      220.834 mW            220.857 mW, with each partition at 15.364 mW
setup func SS, TT, FF                0 (latch), +109.28,   the same
                                     +190.69 ps
hold func SS, TT, FF                 +26.29, +15.66,       the same
                                     +9.13 ps
setup shift SS, TT, FF               +427.23, +602.65,     the same
                                     +698.70 ps
drop VDD, VSS                        1.26%, 1.48%          1.26%, 1.48%
===================================  ====================  ==============================================

Verdicts::

    ip1  FAIL  design       13 of 14 items passed
             fail bench/runs: 13 runs (at most 12)
    ip2  SIGNOFF PASS aec_port_idle: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    it1  SIGNOFF PASS aec_top_idle: 30 passed; not applicable: antenna, rebuilt, faults, record
    ip3  SIGNOFF PASS aec_port_idle: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    it2  SIGNOFF PASS aec_top_idle: 31 passed; not applicable: antenna, rebuilt, faults

ip1 listed the idle run beside the clamp run, one more than the sign-off allows, and failed only that item and the
record. ip2, with the two runs joined, passed and wrote its row to ``signoff.csv``, and it1 then did the same for the
top. ip3 and it2 are ``signoff run --release`` on both levels. A first start of it2 ran beside ip3 and the reports and
was stopped by the kernel for lack of memory, and no figure is taken from it. ip2 started three minutes before commit
9dc8159 with the files that it committed. Lines and branches are covered to 100% in the partition and 99.1% and 98.5% at
the top. The mutants score 29 of 30 and 15 of 20 in control logic in the partition, and 28 of 30 and 15 of 20 at the
top. The survivors are the same mutants as in release 1.3's sign-off runs, of the kinds that ``runs/function.rst``
lists, and none lies in ``code_out``.

Reports
-------

The project's reports ran on the release 1.4 layouts (run ir1, ``make reports-idle`` with the scripts of commit
4d390ef) and passed, each with its bad cases refused. Their tables in ``runs/`` now hold release 1.4. Against run ms6
on release 1.3 only the partitions' ``clk_core`` skew moved (13.2 to 13.1 ps) and one exchange skew (15.9 to 15.8 ps):

- flat timing in both modes at SS and FF: worst setup 0.0 ps (the lockup latch), worst hold +9.3 ps, port paths
  +12.2 ps and +24.6 ps at worst
- cross-clock: all 9 pairs timed, 8 with paths, no exception between two clocks
- insertion at SS 545.9 ps to partition flops and 565.4 ps to the top's ``clk_half``, skew 13.1 ps in a partition
  and 53.6 ps across the hierarchy
- the scan shift through all 18 chains, the Vt share (2.4%, 4.9%, 2.7%), the utilization and the drop per rail
  (0.98% VDD, 0.96% VSS in sum)
- the reset X check, which now takes the release's transmit code in reset (512), and refuses code 1 as a new case

The hand-off of release 1.4 (run ih1, ``make handoff`` and ``make handoff-cases`` on the signed-off build, commit
4d390ef with the records uncommitted) wrote its 37 files with the manifest. Its spare maps list the 13 used spares of
the partition and the kinds that miss 20 um, and every hand-off check passed, each with its bad cases refused.

Stops and cases
---------------

``make eco-idle-cases`` runs the stage on six bad inputs and greps each stop: a renamed stage 6 register, a NOR2 moved
to another bit's QN, a distance of 5 um, a start with one net opened (the router then routes it, and the held-net
comparison stops the stage), a special shape laid over a signal wire (a rule violation left) and 280 ps more setup
uncertainty at the stage 5 registers (the change's timing rule). The rule check's missing count and a routed net left
without wire guard the router's own output, which no input of the stage sets, so they have no case.

The distance check stops where an input of a free spare is on no net, which it took for free before. Its case
(``input_open`` in ``make spare-distance-cases``) takes the first spare input off the first tie net of the release
1.3 partition and is refused with "1 inputs of free spares on no net in ..., first spare_c00_aoi22/A1". The spare
maps of both levels came out as before apart from one sentence that says so (run sd2).

The stages that read their start through ``eco/common.tcl`` (the swap, spare and idle stages) now stop where a supply
net of the start has lost its special mark, which the spare stage had let through. Its case (``supply_plain`` in
``make eco-spare-cases``) clears the mark of VSS in the release 1.2 partition and is refused with "supply net VSS is
not special in ...". The swap, spare and idle stages of the partition and the swap and spare stages of the top, run
again with the check (run rb1), wrote DEF, netlist and SPEF equal byte for byte to those that the sign-offs judged.

Spares left
-----------

After the change 407 of the partition's 420 spares are free. The distance check (run sd1), which counts free spares
only, finds 33 registers more than 20 um from a free AOI22 (24.38 um at most, ``u_symbols.history[24]``) and 46 from a
free OAI21 (24.27 um, ``u_codes.tx_code[2]``), because the change took those cells of clusters 20 and 23 as NAND2 gates.
Every other gate kind stays within 19.44 um. This is listed in ``signoff/pending``.

Not checked
-----------

- Overlapping resets (a soft reset across the end of ``rst_n``) and several ports' soft resets at once are not run by the
  idle checks. Other seeds are run outside the sign-off only (``make idle-bench-seeds``), and the sign-off's own bench
  keeps seed 1.
- The stage's slack figures come from the router's timer, the table above from the sign-off's.
- The distance check does not read special nets, so a spare's supply pins are not checked there.
- The spare stage knows only instance and net sources in the router's violation report. A violation at a spare's
  open output pin would stop it with the message for a violation away from the spares. No layout here gave the
  router's report such a source, so that branch is not added. It moves only the cells that the router names.
- The spare stage's failed-route case is provoked by a blocked report path, not by a fault in the layout.
- The insertion report's spare case always reads the release 1.3 partition. A working flop with every input tied and
  a clock would fail there as a clocked spare, and none exists in releases 1.2 to 1.4.

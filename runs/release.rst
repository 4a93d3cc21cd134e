Release 1.0
===========

The release runs of the sign-off (``signoff run signoff/NAME.toml --release``) were made on the signed-off build: the
partition of run ms1, rebuilt byte-identical at commit 450ee96 (run rf1), and the top of run r4 (commit a9e9d37), with
the configuration and the empty pending list of commit dc5ee3c. A release runs every check, allows no open item and
compares every figure with ``signoff.csv``.

=====  ========  ==============================================================================  ==============
run    level     verdict                                                                         record
=====  ========  ==============================================================================  ==============
rl1    aec_port  SIGNOFF PASS aec_port: 28 passed; not applicable: frozen, macros, antenna,       20 of 20 items
                 rebuilt, levels, faults
rl2    aec_top   SIGNOFF PASS aec_top: 30 passed; not applicable: frozen, antenna, rebuilt,       22 of 22 items
                 faults
=====  ========  ==============================================================================  ==============

The hand-off was built from the same layouts with ``make handoff`` (28 files and a manifest). Its constraints check
found the standalone constraints equal to the project's at every level, mode and corner, and its view check found the
partition's Liberty arcs within 0.7 ps of the flat timing at SS and FF, against 5 ps. ``make handoff-cases`` refused
both bad inputs. The clean rebuild at the release commit is recorded below.

Clean rebuild at the release commit (run ms2)
---------------------------------------------

``make signoff REPORT_RUN=ms2 HANDOFF_RUN=ms2`` ran in a clean clone of commit 73d5b9a, with an empty build folder, and
ended with exit 0 after 3,960 s. It rebuilt both levels from the RTL to GDS, ran the whole sign-off of both, the
project's reports and their bad cases, the hand-off and its bad cases. The rebuilt ``final.def`` and ``final.v`` of
both levels and the partition's slow Liberty view are byte-identical to those of the release runs::

    SIGNOFF PASS aec_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  record       20 of 20 items passed
    PASS  record       22 of 22 items passed
    reset-xcheck: aec_port netlist and aec_top netlist pass
    pass VDD: partition 0.73%, top 1.27%, top at the partition pins 0.29%, sum 1.02%
    pass VSS: partition 0.68%, top 1.53%, top at the partition pins 0.32%, sum 1.00%
    view check: 20 pin groups within 5 ps
    manifest: 28 files, run ms2

The lock check had no locked copy beside the clone to compare with, as the sign-off prints; the
release runs rl1 and rl2 passed it. Every figure of ``signoff.csv`` matched, and the flat timing, cross-clock and
insertion tables equal those of run rp2; the tables in ``runs/`` are now those of run ms2. The scan shift passed all
18 chains, and every bad case was refused. The report tables and the manifest of this run were first marked dirty by
the run's own records in ``runs/``; the mark now leaves ``runs/`` out (commit da37e6a), and the tables were written
again from the run's logs with the release commit.

Release 1.1
===========

The release runs of the ECO configurations were made on the working build at commit 1bcf243, after the recording
runs se1 and se2 (``runs/ec_clamp.rst``). The partition's layouts are those of run e1, and the top's layout is that of
release 1.0.

=====  ============  ===========================================================================  ==============
run    level         verdict                                                                      record
=====  ============  ===========================================================================  ==============
rl3    aec_port_eco  SIGNOFF PASS aec_port_eco: 29 passed; not applicable: macros, antenna,         20 of 20 items
                     rebuilt, levels, faults
rl4    aec_top_eco   SIGNOFF PASS aec_top_eco: 31 passed; not applicable: antenna, rebuilt,        22 of 22 items
                     faults
=====  ============  ===========================================================================  ==============

Both frozen tables passed (6 of 6 items in the partition, 4 of 4 in the top), the partition's goals (no cell moved or
removed, 12 added against 24) and the top's (no cell added, removed or resized) passed, and the top's levels check
read the partition's report of rl3.

Clean rebuild at the release commit (run ms3)
---------------------------------------------

``make signoff REPORT_RUN=ms3 HANDOFF_RUN=ms3`` ran in a clean clone of commit 1bcf243, with an empty build folder,
and finished after 8,027 s, while rl3, rl4 and CI run ci9 used the same machine. It rebuilt release 1.0 from the RTL
to GDS at both levels, the patched sources, their synthesis and the ECO, ran the sign-off on all four configurations,
the project's reports on the release 1.1 layouts with their bad cases, and the hand-off of release 1.1 with its bad
cases::

    SIGNOFF PASS aec_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS aec_port_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    reset-xcheck: aec_port netlist and aec_top netlist pass
    pass VDD: partition 0.73% (clkbuf_leaf_31__04395_), top 1.27% (FILLER_73_6870), top at the partition pins 0.29% (u_port3), sum 1.02%
    pass VSS: partition 0.68% (_52955_), top 1.53% (rebuffer1914), top at the partition pins 0.32% (u_port0), sum 1.00%
    standalone constraints: 114 figures equal to 0.1 ps
    view check: 20 pin groups within 5 ps
    view check: 14 pin groups within 5 ps
    manifest: 33 files, release 1.1, run ms3, commit 1bcf243

Every record check passed (20, 22, 20 and 22 items). The clone lies outside the project's usual place, so its lock
check had no locked copy to compare with and stood as not applicable; the release runs rl3 and rl4 passed it. The
rebuilt ``final.def``, ``final.v`` and GDS of both release 1.0 levels, and the changed partition's ``final.def``,
``final.v``, GDS, LEF and slow Liberty view and the top's merged GDS, are byte-identical to those of the working build
that rl3 and rl4 judged. The release 1.0 ``final.def`` and ``final.v`` of both levels are also byte-identical to those
of run ms2. The GDS files now carry no dates, so they are compared byte for byte too.

Clean rebuild of release 1.2 (run ms5)
--------------------------------------

``make signoff REPORT_RUN=ms5 HANDOFF_RUN=ms5`` ran in a clean clone of commit 7ecf1ad, with an empty build folder,
and finished after 6,670 s, while CI run ci15 used the same machine. It rebuilt release 1.0 from the RTL to GDS at both
levels, the clamp ECO of release 1.1 and the flavour swap of release 1.2, ran the sign-off on all six configurations,
the project's reports on the release 1.2 layouts with their bad cases, and the hand-off of release 1.2 with its bad
cases::

    SIGNOFF PASS aec_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_port_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_port_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS aec_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF OPEN aec_top_vt (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, faults
    flat timing func SS, aec_top with 4 partitions: worst setup 0.0 ps, worst hold 25.4 ps, between registers 0.0 and 25.4 ps, at ports 12.2 and 87.1 ps
    flat timing func FF, aec_top with 4 partitions: worst setup 189.1 ps, worst hold 9.3 ps, between registers 189.1 and 9.3 ps, at ports 206.7 and 43.9 ps
    flat timing shift SS, aec_top with 4 partitions: worst setup 97.6 ps, worst hold 20.4 ps, between registers 4191.1 and 20.4 ps, at ports 97.6 and 61.2 ps
    flat timing shift FF, aec_top with 4 partitions: worst setup 505.6 ps, worst hold 9.3 ps, between registers 4419.1 and 9.3 ps, at ports 505.6 and 24.6 ps
    view check: 20 pin groups within 5 ps
    view check: 14 pin groups within 5 ps
    chip check: 3 port groups at SS and FF within 5 ps
    manifest: 35 files, release 1.2, run ms5, commit 7ecf1ad

The one open item of aec_top_vt is its leakage goal (2.6115 mW at TT against 1.3243 mW), listed in
``signoff/pending``; its frozen check passed 20 of 20 items and that of aec_port_vt 18 of 18. The clone stood beside
the project's usual place, so every lock check ran and passed (3 of 3 items for release 1.0, 2 of 2 for the others),
and every record check passed (20 and 22 items), so every recorded figure of the six configurations came back the
same. Make exited with status 0: the project's reports and the hand-off passed with every bad case refused. The
machine that held the working build was replaced before this run, so no byte comparison with that build was made; the
equal record figures are the comparison. An earlier clean rebuild at commit 37fd42d finished with the same verdicts,
but its logs went with that machine before they were recorded, and it is not counted here.

Clean rebuild of release 1.3 (run ms6)
--------------------------------------

``make signoff REPORT_RUN=ms6 HANDOFF_RUN=ms6`` ran in a clean clone of commit ec78223, beside the project's usual
place, with an empty build folder, and finished after 11,039 s, while CI run ci17 and sign-off runs of release 1.3
shared the machine for part of it. It rebuilt release 1.0 from the RTL to GDS at both levels, the clamp ECO of release
1.1, the flavour swap of release 1.2 and the spare cells of release 1.3, ran the sign-off on all eight configurations,
the distance check with its cases, the project's reports on the release 1.3 layouts with their bad cases, and the
hand-off of release 1.3 with its bad cases::

    SIGNOFF PASS aec_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_port_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_port_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_port_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS aec_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF OPEN aec_top_vt (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS aec_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
    spare distance aec_port: 4402 registers, 35 clusters, 420 spares, 74 ties, largest 12.04 um from u_lms.request_addr[0]$_DFF_P_ to cluster 12, figure 20 um
    spare distance aec_top: 1912 registers, 32 clusters, 224 spares, 32 ties, largest 16.09 um from port_logic[2].u_hist_packer.write_data[38]$_DFF_P_ to cluster 17, figure 20 um
    flat timing func SS, aec_top with 4 partitions: worst setup 0.0 ps, worst hold 25.4 ps, between registers 0.0 and 25.4 ps, at ports 12.2 and 87.1 ps
    flat timing func FF, aec_top with 4 partitions: worst setup 189.1 ps, worst hold 9.3 ps, between registers 189.1 and 9.3 ps, at ports 206.7 and 43.9 ps
    flat timing shift SS, aec_top with 4 partitions: worst setup 97.6 ps, worst hold 20.4 ps, between registers 4191.0 and 20.4 ps, at ports 97.6 and 61.2 ps
    flat timing shift FF, aec_top with 4 partitions: worst setup 505.6 ps, worst hold 9.3 ps, between registers 4419.1 and 9.3 ps, at ports 505.6 and 24.6 ps
    view check: 20 pin groups within 5 ps
    view check: 14 pin groups within 5 ps
    chip check: 3 port groups at SS and FF within 5 ps
    manifest: 37 files, release 1.3, run ms6, commit ec78223

The DEF, netlist and SPEF of both levels of releases 1.2 and 1.3, and the partition's Liberty views of release 1.3,
equal those of the working build that the sign-offs sp2 and st1 judged, byte for byte.Every lock check ran and passed, and
every record check passed (20 to 23 items), so every recorded figure of the eight configurations came back the same.
The one open item of aec_top_vt is still its leakage goal, listed in ``signoff/pending``. The frozen checks passed 14
of 14 items (aec_port_spare) and 16 of 16 (aec_top_spare), besides those of the earlier releases. Make exited with
status 0: the distance check, its three cases, the project's reports on the release 1.3 layouts and the hand-off
passed with every bad case refused. The insertion report counted 312 spare flops off the tree at each corner. The
tables ``runs/cross_clock.rst``, ``runs/flat_timing.rst`` and ``runs/insertion.rst`` now hold run ms6; against release
1.2 (vr1) they moved by 0.1 ps at most.

Clean rebuild of release 1.4 (run ms7)
--------------------------------------

``make signoff REPORT_RUN=ms7 HANDOFF_RUN=ms7`` ran in a clean clone of commit 01e0c04, beside the project's usual
place, with an empty build folder, and ended after 13,053 s. CI run ci26, five ECO stage runs into scratch folders
(rb1) and ``make eco-spare-cases`` shared the machine for part of it. It rebuilt release 1.0 from the RTL to GDS at
both levels, the clamp ECO of release 1.1, the flavour swap of release 1.2, the spare cells of release 1.3 and the
idle code of release 1.4, in about 13 minutes, and then ran the sign-off on all ten configurations, the distance
check, the stages' cases, the project's reports on the release 1.4 layouts and the hand-off::

    SIGNOFF PASS aec_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_port_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_port_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_port_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_port_idle: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS aec_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF OPEN aec_top_vt (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS aec_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS aec_top_idle: 31 passed; not applicable: antenna, rebuilt, faults
    spare distance aec_port: 4402 registers, 35 clusters, 420 spares, 13 used, 74 ties, figure 20 um
    fail: 33 registers of aec_port beyond 20 um of a spare AOI22x1, the furthest u_symbols.history[24]$_DFF_P_ at 24.38 um
    fail: 46 registers of aec_port beyond 20 um of a spare OAI21x1, the furthest u_codes.tx_code[2]$_DFF_P_ at 24.27 um
    changed slack: 8 endpoints, 6 modes and corners, largest setup loss 108.5 ps, largest hold loss 0.0 ps
    flat timing func SS, aec_top with 4 partitions: worst setup 0.0 ps, worst hold 25.4 ps, between registers 0.0 and 25.4 ps, at ports 12.2 and 87.1 ps
    flat timing func FF, aec_top with 4 partitions: worst setup 189.1 ps, worst hold 9.3 ps, between registers 189.1 and 9.3 ps, at ports 206.7 and 43.9 ps
    flat timing shift SS, aec_top with 4 partitions: worst setup 97.6 ps, worst hold 20.4 ps, between registers 4191.0 and 20.4 ps, at ports 97.6 and 61.2 ps
    flat timing shift FF, aec_top with 4 partitions: worst setup 505.6 ps, worst hold 9.3 ps, between registers 4419.1 and 9.3 ps, at ports 505.6 and 24.6 ps
    view check: 20 pin groups within 5 ps
    view check: 14 pin groups within 5 ps
    chip check: 3 port groups at SS and FF within 5 ps
    manifest: 37 files, release 1.4, run ms7, commit 01e0c04

Every file that the build folders of both levels hold for the five releases (DEF, netlist, SPEF and GDS, and the
partition's LEF and Liberty views) equals that of the working build that the sign-offs ip2, it1, ip3 and it2 judged,
byte for byte, and the 37 hand-off files equal those of run ih1; only the manifest differs, in its run and commit.
Every lock check ran and passed, and every record check passed (20 to 23 items), so every recorded figure of the ten
configurations came back the same. The frozen checks of release 1.4 passed 7 of 7 items (aec_port_idle) and 4 of 4
(aec_top_idle). The one open sign-off item is still aec_top_vt's leakage goal, listed in ``signoff/pending``. The
stages' cases, the idle bench and its case, the reports with their bad cases and the hand-off with its cases passed.

Make exited with status 2, as the partition's spare distance misses 20 um on two kinds, which ``signoff/pending``
lists. That miss also stopped make before the top's distance and before ``spare-distance-cases`` ran, because both
stood in one make call and the partition's command came first. Commit 0158886 judges both levels in every case and
runs the cases in a call of their own; run on the working build (run sd3), the top gave its pending 21.74 um XOR2
figure and every case passed. The tables ``runs/cross_clock.rst``, ``runs/flat_timing.rst`` and
``runs/insertion.rst`` now name run ms7, with the same figures as run ir1.

The checks added after commit 01e0c04 (the idle faults and seeds, the supply check of the ECO stages, the open-input
check of the distance) did not run in ms7. They ran on the working build as runs if1, is1, rb1, sd2 and sd3, and in
CI run ci26.


Clean rebuild of release 1.5 (run ms8)
--------------------------------------

``make signoff REPORT_RUN=ms8 HANDOFF_RUN=ms8`` ran in a clean clone of commit 253c057, beside the project's usual
place, with an empty build folder, and ended after 8,397 s. CI run ci29 shared the machine for its first 13 minutes. It
rebuilt release 1.0 from the RTL to GDS at both levels, the clamp ECO of release 1.1, the flavour swap of release 1.2,
the spare cells of release 1.3, the idle code of release 1.4 and the quarter reset of release 1.5, and then ran the
sign-off on all twelve configurations, the distance check, the stages' cases, the benches with their cases and
seeds, the project's reports on the release 1.5 layouts and the hand-off::

    SIGNOFF PASS aec_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_port_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_port_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_port_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_port_idle: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_port_quarter: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS aec_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF OPEN aec_top_vt (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS aec_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS aec_top_idle: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS aec_top_quarter: 31 passed; not applicable: antenna, rebuilt, faults
    spare distance aec_port: 4402 registers, 35 clusters, 420 spares, 14 used, 74 ties, figure 20 um
    fail: 33 registers of aec_port beyond 20 um of a spare AOI22x1, the furthest u_symbols.history[24]$_DFF_P_ at 24.38 um
    fail: 46 registers of aec_port beyond 20 um of a spare OAI21x1, the furthest u_codes.tx_code[2]$_DFF_P_ at 24.27 um
    fail: 1 registers of aec_top beyond 20 um of a spare XOR2x1, the furthest port_logic[0].u_tap_saver.result_data[0]$_DFFE_PP_ at 21.74 um
    changed slack: 3 endpoints, 6 modes and corners, largest setup loss 0.0 ps, largest hold loss 37.9 ps
    flat timing func SS, aec_top with 4 partitions: worst setup 0.0 ps, worst hold 25.4 ps, between registers 0.0 and 25.4 ps, at ports 12.2 and 87.1 ps
    manifest: 37 files, release 1.5, run ms8, commit 253c057

Every DEF, netlist, SPEF and GDS of both levels for the six releases, and the partition's LEF and Liberty views, 63
files in all, equals that of the working build that runs qp2, qt1, qp3, qr1 and qh1 judged, byte for byte, and the 37
hand-off files equal those of run qh1; only the manifest differs, in its run and commit. Every lock and record check
of the twelve configurations passed, the frozen checks of release 1.5 passed 7 of 7 items (``aec_port_quarter``) and 4
of 4 (``aec_top_quarter``), and the top's levels checks passed. The one open sign-off item is still ``aec_top_vt``'s
leakage goal, listed in ``signoff/pending``. The stages' cases of releases 1.3 to 1.5, the distance cases, the
benches of releases 1.4 and 1.5 with their cases, seeds and faults, the reports with their bad cases and the hand-off
with its cases passed. Make exited with status 2 only because the distance check judges both levels' pending misses,
as it must. The tables ``runs/cross_clock.rst``, ``runs/flat_timing.rst`` and ``runs/insertion.rst`` now name run
ms8, with the same figures as run qr1.

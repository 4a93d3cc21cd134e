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

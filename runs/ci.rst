Continuous integration
======================

``.ci/run`` was run from a clean clone of commit 1db4d8e with an empty home folder, as CI runs it (run ci1). It took
20 minutes and ended with ``ci: 10 passed, 0 failed``.

========================================================  ================================================
step                                                      result
========================================================  ================================================
``aec_port``: lock, design, bench, mutants                PASS (bench 14 of 14 items, mutants 2 of 2)
``aec_top``: lock, design, bench, mutants                 PASS (bench 15 of 15 items, mutants 2 of 2)
testbench in the four-state simulator, 11 runs            all ``BENCH PASS``
``aec_port`` synthesis                                    38,164 cells, 4,394 registers
``aec_port`` global placement                             worst slack +20.5 ps, no overflow on M3 and M5
equivalence of the placed partition with the RTL          ``Verdict: EQUIVALENT (exit 0)``
floorplan and scan check, placed partition                ``0 failed``; the bad case fails eight checks
``aec_top`` global placement                              worst slack -523.0 ps (run t3)
early checks, ``aec_port`` on its placed DEF              SIGNOFF PARTIAL, 5 groups passed
early checks, ``aec_top`` on its placed DEF               SIGNOFF PARTIAL, 5 groups passed
========================================================  ================================================

The early check of the top read 14,176 timed endpoints, 10 exceptions and 3 multicycles (the ``res`` pairs and their
reasons). The top's placement slack is reported, not judged, in CI.

The same script passed again from a clean clone of commit 62891ac, which holds both back ends, the report scripts and
``make signoff`` (run ci2): ``ci: 10 passed, 0 failed``. CI still places the top on views written from the placed
partition, so it does not route.

CI passed a third time from a clean clone of commit 9174fa8, which carries the top's third grid (run ci3):
``ci: 10 passed, 0 failed``.

``make signoff`` was run once from a clean clone of commit 62891ac (run ms1). It rebuilt the partition from its
sources to GDS and its whole sign-off gave ``SIGNOFF PASS aec_port: 27 passed``, with ``PASS record 20 of 20 items``,
so the rebuild reproduced the recorded figures. It then rebuilt the top to GDS and began the top's whole sign-off,
whose record check could not match, since that clone held no recorded row for the top yet; that run stopped the target
before the reports, which is why the target now runs every step before it fails. The reports ran in the working build
as run rp.

From commit dd36d10 CI also runs the sign-off's coverage check on both levels and prints a line for each step that
passed. It passed from a clean clone of commit f41e0e9 in 1,232 s (run ci4)::

    ci: aec_port sign-off checks lock,design,bench,mutants,coverage passed
    ci: aec_top sign-off checks lock,design,bench,mutants,coverage passed
    ci: testbench in the four-state simulator passed, 11 runs
    ci: aec_port placed, proven equal to the rtl, floorplan check passed and refused its bad case
    ci: early checks of aec_port and aec_top on their placed layouts passed

It passed again from a clean clone of commit dc5ee3c in 1,197 s (run ci5), with the same five lines.

It passed from a clean clone of commit 824be1c, which names release 1.0, in 964 s (run ci6), with the same five lines.

After the final read of the change, the commit mark was computed once for the tables and the manifest (commit
408a339), and CI passed from a clean clone of it in 893 s (run ci7).

From commit 21c3c7e CI also runs the lock, design and bench checks of both release 1.1 configurations on the patched
sources. It passed from a clean clone of that commit in 1,585 s (run ci8), while a sign-off run of the partition used
the same machine, with a sixth line::

    ci: release 1.1 sign-off checks lock,design,bench of aec_port and aec_top passed on the patched sources

The two new checks took 71 s and 109 s in that run. The mutants took 323 s and 630 s, against 200 s and 369 s in
ci7 on a quiet machine, so this run does not show whether CI keeps to the 20 minutes that it aims at.

CI passed from a clean clone of commit 1bcf243, which records the release 1.1 figures, in 1,256 s (run ci9), with the
same six lines, while the clean rebuild ms3 ran its sign-offs on the same machine.

On a quiet machine CI passed from a clean clone of commit 01dc51f, which names release 1.1, in 954 s (run ci10), with
the same six lines, so it keeps to the 20 minutes that it aims at.

From commit a2f5e32 CI also runs the lock and design checks of both release 1.2 configurations. Their bench is byte
for byte release 1.1's, since they name the same design files and the same patched sources, so it is not run twice.
CI passed from a clean clone of commit ba5d807 in 1,923 s (run ci12), with a seventh line::

    ci: release 1.2 sign-off checks lock,design of aec_port and aec_top passed

Three sign-off runs of release 1.2 shared the machine during ci12, so it does not show whether CI keeps to 20
minutes; the two new checks took 41 s and 51 s alone.

On a quiet machine CI passed from a clean clone of commit f0bf605, which records release 1.2, in 1,065 s (run ci14),
with the same seven lines, so it keeps to the 20 minutes that it aims at.

CI passed from a clean clone of commit 7ecf1ad in 835 s (run ci15), with the same seven lines, while the clean rebuild
ms5 shared the machine. The commit that records ms5 and ci15 changes only the records in ``runs/`` and the README.
CI then passed from a clean clone of that commit, 6b0deb4, in 1,012 s (run ci16), with the same seven lines.

From commit e8669ce CI also runs the lock and design checks of both release 1.3 configurations. Their bench is release
1.1's too, since they name the same design files and the same patched sources, so it is not run again.
CI passed from a clean clone of commit ec78223, the release commit of 1.3, in 1,923 s (run ci17), with an eighth
line::

    ci: release 1.3 sign-off checks lock,design of aec_port and aec_top passed

The clean rebuild ms6 and two sign-off runs of release 1.3 shared the machine during ci17, so it does not show
whether CI keeps to 20 minutes; the two new design checks took 18 s and 58 s under that load.

CI passed from a clean clone of commit 7adc2ff, which records ms6, in 1,031 s (run ci18), with the same eight lines,
while the release run st2 shared the machine.

CI passed from a clean clone of commit 26298e4, which records ci18, in 1,013 s (run ci19), and from a clean clone of
commit c9c0322, the last commit of release 1.3, in 1,051 s (run ci20), each with an empty home folder and the same
eight lines.

From commit 9dc8159 CI also runs the lock, design and bench checks of both release 1.4 configurations on their patched
sources. CI passed from a clean clone of that commit in 1,364 s (run ci21), with a ninth line::

    ci: release 1.4 sign-off checks lock,design,bench of aec_port and aec_top passed on the patched sources

The partition's sign-off ip2 shared the machine during ci21. The two new configurations' checks took 48 s and 130 s,
about 180 s with the patched sources, which would take CI on a quiet machine from about 1,050 s to about 1,230 s, past
the 20 minutes that it aims at. From commit 67e60d1 the release 1.1 configurations run only their lock and design
checks in CI, and their bench runs in ``make signoff``, which runs both of them whole. The release 1.4 bench runs the
same clamp checks on sources that differ from release 1.1's only in the transmit code's reset value.

CI passed from a clean clone of commit be58fc4, the release commit of 1.4, on a quiet machine in 1,129 s (run ci22),
with the same nine lines, the release 1.1 line now naming its lock and design checks alone.
CI then passed from a clean clone of commit 4e6b00f, which records ci22, in 1,110 s (run ci23).
CI passed from a clean clone of commit 8d9b83a, which lists what the idle stage leaves unchecked, in 1,270 s (run
ci24), and from a clean clone of commit 01e0c04, which shares one fill-cutting case script between the clamp and
spare stages, in 1,240 s (run ci25), each with an empty home folder and the same nine lines. In ci25 the partition's release
1.4 design and bench checks took 27 s and 61 s.

From commit 2761f25 CI also runs the idle checks' cases of release 1.4: the run on the release 1.3 RTL, the idle runs
with the simulator's seeds 2 to 9 and the ten faults of ``tests/cases/tx_idle_faults.txt``, in about ten seconds. CI
passed from a clean clone of commit 652bf06, which also adds the supply check of the ECO stages and the open-input
check of the spare distance, in 1,352 s (run ci26), with a tenth line::

    ci: release 1.4 idle runs passed with seeds 2 3 4 5 6 7 8 9, and refused the release 1.3 rtl and each fault of tests/cases/tx_idle_faults.txt

The partition sign-offs of the clean rebuild ms7 shared the machine during ci26.
CI passed from a clean clone of commit d6c9fff, which records the clean rebuild ms7, on a quiet machine in 1,060 s
(run ci27), with the same ten lines.

From commit 21b7bf2 CI runs the lock, design and bench checks of both release 1.5 configurations on their patched
sources, and the release 1.5 runs' cases: the ``quarter`` run on the release 1.4 RTL and both new runs with the
simulator's seeds 2 to 9. The release 1.4 configurations keep their lock and design checks, and their bench runs in
``make signoff``. CI passed from a clean clone of commit 21fef68, with an empty home folder, in 764 s (run ci28), with
twelve lines, the release 1.4 line now naming its lock and design checks alone and two new ones::

    ci: release 1.5 sign-off checks lock,design,bench of aec_port and aec_top passed on the patched sources
    ci: release 1.5 quarter runs passed with seeds 2 3 4 5 6 7 8 9, and refused the release 1.4 rtl

The sign-offs qp2 and qt1 shared the machine during ci28. CI passed from a clean clone of commit 253c057, which
records release 1.5, in 762 s (run ci29), with the same twelve lines, beside the layout stages of the clean rebuild
ms8.

CI passed from a clean clone of commit b9f238d, which records ms8 and ci29, on a quiet machine in 708 s (run ci30), and
from a clean clone of commit cf8df4b, which mends a comment of the quarter stage, with an empty home folder in 679 s
(run ci31). CI passed from a clean clone of commit d27b280, which changes two reset sentences of the documents, with an
empty home folder in 811 s (run ci32). Each gave the same twelve lines.

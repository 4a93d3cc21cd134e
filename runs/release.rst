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

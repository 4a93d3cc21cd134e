Sign-off of the top
===================

The whole sign-off of ``aec_top`` ran on the routed top of run r2, with the partitions as their routed views and the
configuration of commit 1fd7db7 (run so2). The first whole run failed crossings, IR drop and record: the partitions'
``rst_n`` pins are no flip-flops to the top's crossing search, and a shift-mode entry matched nothing. The partitions'
reset pins are now listed as crossings that the partition's own sign-off checks, and ``--only crossings`` then passed
4 of 4. Excerpts of the first whole run::

    PASS  slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics
    PASS  drc, lvs, routing, placement, grid, macros, power
    PASS  design, bench, coverage, mutants, gatesim, equiv, rtl, structure, size, levels, goals
    FAIL  ir   drop/VDD: 15.782 % (at most 2), 110 mV at port_logic[3].window[0].u_bank_even.u_macro
               drop/VSS: 17.233 % (at most 2), 121 mV at port_logic[0].window[0].u_bank_even.u_macro
    figures: setup_slack_ns=0.0 hold_slack_ns=0.00655 clock_latency_ns=0.563 port_skew_ns=0.0548
             lines_percent=99.1 branches_percent=98.5 mutants_percent=93.3 control_mutants_percent=75.0
             power_mw=223.6 macro_power_mw=215.7 all_levels_cells=158729

The IR drop is open and listed in ``signoff/pending``. The sign-off counts each memory at its Liberty power and the
specification's 3 mW or 1 mW together, and each partition at the 16.04 mW of its own run. The memory grid has only M5
over the banks' M4 stripes, so a bank reaches the M7 straps through few vias; even the partitions' pins drop 37 to
47 mV. Two grid changes failed (``backend_top.rst``). The next attempt is M6 stripes in the memory grid with the vias
between M6 and M7 placed by one grid only, and a feed pattern from the chip's real bumps.

The second whole run, with the crossing entries and the pending row, recorded its figures in ``signoff.csv``::

    OPEN  ir           0 of 2 items passed
    SIGNOFF OPEN aec_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Third attempt at the drop (run r3)
----------------------------------

The core grid now carries M6 and M7 straps of 0.544 um, the widest the kit allows, at a 2.16 um pitch, joined by cuts
at 80 nm, about 7 by 7 on each crossing. M5 over the banks is denser, and the memory grid has no M6 of its own, so only
the core grid places vias between M6 and M7 and the spacing faults of the earlier try do not arise. The top flow was
rerun by hand on a copy, from the floorplan to the GDS, and the drop was solved with the sign-off's solver, layer
resistances, feed points and instance powers, a setup that reproduces the sign-off's 15.78% and 17.23% on run r2.

=========================================  =====================  =====================
layout                                     VDD                    VSS
=========================================  =====================  =====================
r2, signed off                             15.78% (110 mV)        17.23% (121 mV)
r3, routed copy                            3.79% (26.5 mV)        4.01% (28.1 mV)
r3 floorplan, solid M6 and M7              2.73%                  2.79%
the same with a feed point on every strap  1.55%                  2.09%
=========================================  =====================  =====================

The routed copy had no overflow and no router violation, the V6 and V7 rules of the sign-off's deck found nothing on
its GDS, and both nets are in one piece. The denser metal cost timing room: insertion to ``clk_core`` flops rose from
505 to 552 ps at SS (limit 590), setup needed repair after extraction, and SLVT rose from 13.4% to 17.2%. No sign-off
was run on r3, and the signed-off layout of record is still r2. The remaining drop comes from the current spreading
out of the feed points assumed on M7; 2% needs the chip's real bump pattern, or a supply layer above M7, which the
limits exclude. The miss stays open with these figures.

Fed over the M7 pins, mesh at 8.64 um (run so3)
-----------------------------------------------

The top's whole sign-off ran on the routed top of run r4 (commit a9e9d37, mesh at 8.64 um) with the feed points
removed from the configuration, so that each rail is fed over its M7 pins, and with the partition's views and report
of run ms1. A first whole run on this layout failed one check::

    FAIL  levels       0 of 1 items passed
            fail aec_port: no run of its own has judged this GDS

The partition had been rebuilt by make with a byte-identical DEF, and only the date fields of its GDS had changed.
Without a judged GDS the sign-off counted the partitions at their Liberty power alone, so that run gave 159.6 mW and
its IR drop was not a true figure. With the judged GDS of run ms1 back in place the second whole run passed and
recorded its figures in ``signoff.csv``::

    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 190 pin shapes on M7; VSS over its 190 pin shapes on M7
    PASS  drc          3 of 3 items passed
    PASS  levels, goals, lvs, mutants, power, routing, slack, clocks, electrical, equiv, gatesim, coverage
    SIGNOFF PASS aec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ==================  ==================
figure                      so2 (r2)            so3 (r4)
==========================  ==================  ==================
static drop VDD             15.78%              1.27%
static drop VSS             17.23%              1.53%
setup slack                 0                   0
hold slack                  +6.6 ps             +8.2 ps
clock latency               563 ps              568 ps
port skew                   54.8 ps             53.2 ps
power                       223.6 mW            223.7 mW
verdict                     SIGNOFF OPEN        SIGNOFF PASS
==========================  ==================  ==================

The project's report of both levels' drop reads the partition's 0.73% on VDD and 0.68% on VSS beside the top's
0.29% and 0.32% at the partition pins, 1.02% and 1.00% in all against 3%.

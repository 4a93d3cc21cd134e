Sign-off of the partition
=========================

The whole sign-off of ``aec_port`` ran on the routed partition of run r1, with the configuration of commit 77abc3b
(run so1), and recorded its main figures in ``signoff.csv``::

    PASS  slack        30 of 30 items passed
    PASS  clocks, electrical, sdc, constrained, exceptions, corners, parasitics
    PASS  lvs          7 of 7 items passed
    PASS  drc, routing, placement, grid, power, ir
    PASS  equiv, rtl, structure, crossings, size
    PASS  design, bench, coverage, mutants, gatesim
    figures: synth_cells=38164 die_area_um2=10574 core_area_um2=10125 cell_area_um2=6213 power_mw=16.037
             setup_slack_ns=0.003396 hold_slack_ns=0.007535 timed_endpoints=17302
    SIGNOFF PASS aec_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Notes that the command printed, and what they leave out:

- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted.
- Equivalence and the RTL comparison hold ``scan_en`` at 0 and leave the scan outputs out; the chains are checked by
  the project's own scan shift simulation.
- Crossings were searched in the functional mode; the shift mode only shifts the chains and was not searched.
- Power comes from the workload run without cell delays, so glitch power is left out: 16.0 mW for one partition.
- The setup slack is 3.4 ps and the hold slack 7.5 ps, both thin.

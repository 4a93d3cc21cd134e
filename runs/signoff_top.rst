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

A second whole run was started with ``--record`` on the configuration with the crossing entries and the pending row;
its verdict is recorded in ``signoff.csv`` when it completes.

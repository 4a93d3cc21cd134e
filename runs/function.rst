Testbench and mutants
=====================

Testbench (run b1)
------------------

The sign-off command ran the nine testbench runs on the RTL at commit 9872e30 (``--only lock,design,bench``)::

    PASS  bench        13 of 13 items passed, 67 s
    figures: bench_tx_latency_cycles=6 bench_ec_latency_cycles=6 bench_loop_latency_cycles=10 bench_symbols_per_cycle=4

Before that fix the run ``test=regs`` failed: a FAR0_DELAY write of ``0xfffff0c8`` (field value 200) was answered
with SLVERR, because the range check compared all 32 bits of the write data. The check now reads bits 11:0, as the
register map says. The assertions of the partition had fired at 2 ns in every run, before ``div_start`` had acted,
since the dividers have no reset; they now wait for the start and for a one-hot phase counter.

Mutants (runs m1 to m3)
-----------------------

In m1 (commit 9872e30) the mutation check could not start: with no mutant on, the workload failed on the RTL as the
check's front end reads it (``MISMATCH cycle 484 ec_code_p0``). Comparing each top-level unit in that form against the
RTL found the history packer: its write of one byte of the word at a variable slot came out of the front end as a
part-select indexed out of range. The packer now assembles the word in a shift register (commit 48b90d8), which gives
the same word and needs no decoder.

==================  ==========  ===================  ===================  ========================================
run                 level       all (bar 26 of 30)   control (14 of 20)   survivors
==================  ==========  ===================  ===================  ========================================
m2, 48b90d8         aec_top     25 of 30             14 of 20             resets on port 3, saturation, tap reads
                                                                          stopped by a reset, tap saver stop logic
m3, 48b90d8         aec_port    25 of 30             15 of 20             quarter-copy phase, LMS delay line
                                                                          stages, 3x step bits, tap request phase
==================  ==========  ===================  ===================  ========================================

Both levels miss the bar for all modules by one mutant. The survivors show where the bench is thin: resets and stopped
accesses on one port only, no tap driven into saturation, LMS delays and step sizes in a narrow range. The bench is
being extended for these; the figures above stand until the next run. Some survivors change nothing that the ports
show (an always-open clock gate, a load in every cycle, a reset synchronizer held in shift mode only).

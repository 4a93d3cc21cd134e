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

Both levels missed the bar for all modules by one mutant. The survivors showed where the bench was thin: resets and
stopped accesses on one port only, no tap driven into saturation, LMS delays and step sizes in a narrow range.

The bench was extended (commits e46820f and dcbc0d4): every port is reset alone while a save, a restore and tap
accesses run, a tap read meets ``rst_n`` in a run of its own, every tap is driven into both limits at ``MU_SHIFT``
12 to 15, each far window of every port carries a tap, a bad word 0 is planted in the tap store, the echo channels
return the residual 24, 37, 77 and 128 symbols late, and ``MU_SHIFT`` changes while adapting. The new read case found
a fault in the design: a tap read stopped by ``rst_n`` was never answered, because the saver's reset cleared the job,
and the register port hung until ``axi_rst_n``. Such a job is now answered with SLVERR (commit e46820f).

==================  ==========  ===================  ===================
run                 level       all (bar 26 of 30)   control (14 of 20)
==================  ==========  ===================  ===================
m4, e46820f         aec_top     28 of 30             15 of 20
m5, dcbc0d4         aec_port    29 of 30             15 of 20
==================  ==========  ===================  ===================

Survivors that remain, each listed as a weakness of the bench:

- a reset synchronizer's output held inactive only in shift mode, which no functional run uses
- a clock gate's test pin inverted, so the gate stays open in functional mode and nothing at the ports changes
- a window's pair register loading in every cycle, or its address logic loading in every cycle: the bank output holds
  between reads, so the same words are loaded again
- a window's valid flag reset to 1, which shows only with far taps that are not zero in the first cycle after a
  port's reset, when the taps are still held at zero
- the tap request capture of the partition taking the other of its two paths, and the tap saver's job flag stuck or
  not cleared, which need a tap access to arrive in the one cycle of each quarter period that the bench does not aim at
- the AXI read response code while no response is valid, which the interface leaves open
- the reset transfer register of the ``clk_half`` domain with its next value inverted. The mutation inverts the
  register's input in the cycles where it holds as well as where it loads, so the register toggles, and at every half
  edge it takes the reset value that the true register holds. The ``clk_half`` registers read it at that edge in
  zero-delay simulation (Specification, Clocks, Crossing rule), so no port shows the change. The RTL's assertion that
  this register holds at half edges fails on it, but the sign-off's mutation check simulates a synthesized netlist,
  which keeps no assertion. Probe mh1 (release 1.5 sources of commit d8e2362, the mutation written by hand into a copy
  of ``port_clocks.sv``) ran the ``workload`` and ``reset_soft_quarter`` runs in the four-state simulator: each ended
  with 0 mismatches and BENCH PASS, the assertion failed in each, and the simulator exited with an error. The probe is
  not kept as a check.

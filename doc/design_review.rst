Design Review
=============

The plan was reviewed before design work against the requirements alone, and then reviewed a second time. Each finding below is a failing case worked through the plan. Severity S marks a case that breaks the function,
a limit or a budget, and M one that misstates behaviour or hides a fault from a check. The fixes are part of the
specification and of Interface.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 4 36 33 22

   * - id
     - sev
     - failing case
     - fix
     - test or run
   * - R1
     - S
     - The banks and the tap store power up random. A window enabled at a large delay just after reset reads words that
       were never written, its taps adapt on them and stay unknown in four-state simulation, and a restore before any
       save loads random words of which half pass parity.
     - The history address logic counts words written since reset and sends a valid bit with each span. An invalid
       span gives zero products and holds its LMS group. A restore is refused until a complete save since ``rst_n``,
       and a parity error sets a sticky bit with no tap written.
     - ``+test=first``, on the RTL and in the gate-level simulation from all-ones and random start states.
   * - R2
     - S
     - The top's AXI divider had no scan bypass. In shift mode the AXI registers were clocked by the divider output,
       and the shift constraints left them unclocked.
     - A bypass mux on ``scan_mode`` after the top divider, with the generated clock on a buffer after it.
     - Scan shift simulation through both top chains. Shift-mode timing of the top with no unclocked register.
   * - R3
     - S
     - A disabled far window's gated product registers kept their last values in the trees. On re-enable the pair
       register held an old pair for up to 7 cycles and the LMS adapted on it.
     - Products are forced to zero at the tree input by an enable on the ungated clock, and the gate closes after the
       zeros have drained. On enable the banks are read at once and the LMS group opens after the refill.
     - ``+test=far`` (windows turned off and on while adapting).
   * - R4
     - S
     - Tap writes were answered OKAY while ``rst_n`` or the soft reset held the port, and the synchronous reset then
       overwrote them. A restore started as the soft reset ended lost its first writes.
     - Each partition drives ``port_ready``. A tap access, save or restore to a port that is not ready is answered
       with SLVERR.
     - ``+test=reset_core``, ``+test=reset_soft`` and ``+test=reset_read``.
   * - R5
     - S
     - The shifter offset was sent with the read data, but it applies to the pair register one cycle later. At a delay
       of 100 the group before each reload was shifted by 28 symbols and the others by 4.
     - Load, bank select and valid come in the cycle of the read data, and the offset one cycle later.
     - ``+test=far`` (one nonzero far tap at delays of 0, 3 and 31 modulo 32).
   * - R6
     - S
     - The dividers sampled ``div_start`` at the clock root, about 280 ps before the mean arrival, which fails the
       port-register timing of the sign-off (30 ps in ASAP7) in each instance.
     - Each level captures ``div_start`` in one ordinary ``clk_core`` flop at the mean arrival, and the dividers load
       from it.
     - Sign-off timing at both levels and corners, and the divider-phase assertion of the testbench in every run.
   * - R7
     - S
     - At 0.11 um2 per cell the partition could not hold its flops. 4,224 product flops, 960 tap bits and 1,056 bits of
       multiples alone took 83% of the 2,750 um2 of an 84 x 56 um outline.
     - Stage 2 registers carry-save rows, not products. The estimate counts 5,000 scan flops and 3,800 um2, which gives
       about 100 x 66 um for the partition and 450 x 122 um for the top, resized after the first synthesis.
     - The first synthesis, from which the outline was resized (Specification, Floorplan), and the floorplan check
       of placed utilization in CI.
   * - R8
     - S
     - Separate tree budgets for core and divided flops, with 60 ps of skew each, let a quarter-rate tap launch 110 ps
       after its core capture flop, because the divider and the bypass mux put the divided trees 110 to 125 ps behind.
     - One latency target for all three clocks of a partition, and a core branch through a matching mux and a delay
       cell equal to the divider's clock-to-output.
     - Flat report of launch and capture clock arrival for each pair of clocks at SS and FF, with each exchanging pair
       within 80 ps.
   * - R9
     - S
     - 192 products of 22 bits crossing one 84 um cut to the trees needed 103% of the vertical M3 and M5 tracks.
     - Carry-save groups of about 12 taps stay in the product band, so about 830 bits cross.
     - Global route of the partition placement in CI, which shows no overflow on M3 and M5.
   * - R10
     - M
     - One half-rate residual register fed the quarter-rate LMS, so every second sample was overwritten unseen and the
       stated worst-case loop could not occur.
     - The LMS uses the sample taken at the half edge that coincides with a quarter edge, and the other is not used.
     - ``+test=workload`` (lone residuals in both ``clk_half`` phases).
   * - R11
     - M
     - The multicycle on the top's ``res`` pins, written with a hold count alone, was counted on the launch clock and
       put the hold check 1 ns before the launch edge, so early arrivals passed unseen.
     - ``-setup -end 2`` and ``-hold -end 1`` in ``clk_core`` cycles, with the written reason.
     - A minimum-delay report to ``u_port0/res[0]`` at the top showing a 0 ns relation, and flat timing in agreement.
   * - R12
     - M
     - The 12-bit delay field accepted values outside the usable range. A delay of 16 read the slot written a whole
       history earlier, and near the lower bound a read and a write met on one address at one edge, both answered OKAY.
     - The specification derives the range. A write outside it is answered with SLVERR and keeps the old value.
     - ``+test=far`` (delay writes of 0, the lower bound minus one, the lower bound, the upper bound and 4095),
       and the bank model assertion in every run.
   * - R13
     - M
     - The throughput figure did not say per port, so a testbench summing the ports read 16, and still 4 with three
       ports stalled.
     - The figure is the lowest of the four ports' sustained rates.
     - ``+test=workload`` prints it, and the goal check of the sign-off reads it.

Three proposals were not taken up. The locked cell counts stay at twice the planned sizes, because synthesis settings
alone move the count by half, and the README compares the synthesized counts with the plan. Skew has no limit in the sign-off
configuration, because its skew figure covers one level only, so the project's own report measures insertion and skew
per instance. Delays below the far-window range are not served by a local symbol line, because the near window is fixed
at 16 taps, and the uncovered span is stated in the specification.

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 4 36 33 22

   * - id
     - sev
     - failing case
     - fix
     - test or run
   * - V1
     - S
     - The regressor delay moved in steps of 16 symbols, one quarter period. With an echo latency that is not a multiple
       of 16 the LMS correlated the residual with the wrong symbols and did not converge.
     - Each snapshot is captured in a programmable one of the four core cycles of the quarter period and from a
       programmable lane, which gives one-symbol steps from 1 to 128.
     - ``+test=workload``, whose loop delay of 24 symbols is not a multiple of 16.
   * - V2
     - S
     - Resets were asserted asynchronously, so an assertion could reach live logic in the middle of a cycle and leave a
       tap or a bank word half written.
     - Synchronizers of ordinary flops for assertion and release in each domain, a registered ``port_ready``, and
       status seen by the AXI side through transfer registers.
     - ``+test=reset_core``, ``+test=reset_soft`` and ``+test=reset_axi``, and the crossing check of the sign-off.
   * - V3
     - S
     - The number of cycles from ``div_start`` to the first divided edge was not defined, so the chip could not align
       the divided clocks of its PCS, receive DSP and AXI master with those of the block.
     - The first common edge is one core edge after the sampling edge, and all five capture flops are fed from the
       unregistered port.
     - The divider-phase assertion of the testbench in every run, and the sign-off timing of ``div_start``.
   * - V4
     - S
     - A soft reset during a save left a partly written set that a later restore accepted.
     - SAVE_VALID is cleared at the start of a save and set after the last word. A save, restore or tap access that is
       running when ``port_ready`` falls is stopped. A tap access is then answered with SLVERR, and a save leaves
       SAVE_VALID at 0.
     - ``+test=reset_soft`` and ``+test=reset_core`` (saves stopped by each reset), and ``+test=reset_read``.
   * - V5
     - S
     - The tap clock gates stayed closed for groups that were disabled or not adapting, so restores and register writes
       to those taps were lost.
     - A group's gate opens for each tap write through the edge that captures it.
     - ``+test=save`` (a restore with far window 1 off and adaptation off).

Findings of the design work
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 4 36 33 22

   * - id
     - sev
     - failing case
     - fix
     - test or run
   * - D1
     - S
     - In zero-delay simulation the divided clocks rise one delta after ``clk_core``, so a divided-clock register that
       samples a core register loaded at the same edge sees the new value, while the silicon sees the old one. RTL and
       gate-level simulation would then disagree with the silicon by one core cycle.
     - The crossing rule (Specification, Crossing rule). A divided-clock register samples only core registers that do
       not change at its clock edges.
     - The crossing check of the sign-off, and every testbench run on the RTL and the netlists.
   * - D2
     - M
     - The mutation check reads the RTL through another front end. Its translation of the history packer's write at a
       variable part-select indexed the symbols out of range, so ``+test=workload`` failed there with no mutant on.
     - The packer assembles each word in a shift register, which gives the same word without a slot decoder.
     - The mutation check of both levels.

Specification
=============

Alligator-EC is the transmit echo precanceller of a quad-port PAM4 Ethernet PHY that sends 4 GBd over up to 15 m of
cable. For each port it maps four symbols per core cycle to transmit DAC codes, and it computes the echo replica that
the hybrid's cancellation DAC subtracts. The replica comes from an FIR whose taps a sign-error LMS adapts to the receive
residual. The block is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C).

One partition, ``aec_port``, is hardened once and placed four times (``u_port0`` to ``u_port3``) in the top level
``aec_top``. The top also holds the 16 history banks, the 4 tap stores, the history packers and address logic, the tap
savers and the AXI4-Lite registers. Ports, registers and their cycle timing are defined in Interface and are cited here
by section.

Function
--------

Each partition takes four symbols per core cycle on its ``sym`` pins. Each symbol is mapped to a 10-bit transmit code
through the TX_LEVEL fields and, in parallel, enters the replica FIR. The replica of a symbol is the sum of three tap
groups (Interface, Symbol and code ports):

- the near window, 16 taps on the symbol itself and the 15 before it
- far window 0 and far window 1, each ``FAR_TAPS`` taps on a span of older symbols at a programmable delay

The far windows read their symbols from history banks in the top, since the line they cover (about 1 us) is far too long
for registers. A window whose span is not yet valid, or that is disabled, contributes zero. The replica is shifted right
by ``EC_SHIFT``, rounded and saturated to the 8-bit cancellation code.

The taps adapt by sign-error LMS. Once per ``clk_quarter`` cycle each enabled group takes one step of a power of two
(``MU_SHIFT``) times the level of the symbol that the tap saw, in the direction of the residual's sign. Residuals within
the dead zone give no step. The residual must be compared with the symbols that caused it, so the regressor is delayed
by a programmable number of symbols before it meets the sign (see Adaptation alignment).

``FAR_TAPS`` is the one sizing parameter. It is a package constant, accepted from 12 to 24, and is not overridden at
instantiation. Its value is the one that brings the whole block nearest 110,000 cells. The plan assumed 16, at which
one partition synthesized to 44,075 cells, so four partitions alone came to about 176,000. The rule therefore gives 12,
the smallest accepted value. A port has ``16 + 2 * FAR_TAPS`` taps, which is 40 (16 near and 12 in each far window),
and its tap store holds them in 40 of its 64 words. The delay range for 12 far taps is given in Interface, Far windows
and history.

Limits
~~~~~~

These are the limits of the specification. Input and output delays are listed in Interface, Top-level ports.

======================================================  ===========================================================
quantity                                                limit
======================================================  ===========================================================
throughput, per port                                    4 symbols per core cycle, sustained
symbol port to both code ports                          9 core cycles at most, equal for ``tx_code`` and ``ec_code``
residual port to the first code using the updated tap   16 core cycles at most
setup uncertainty                                       3% of the period of the capturing clock
hold uncertainty                                        8 ps
insertion delay from the ``clk_core`` port              590 ps to ``clk_core`` flops, 700 ps to divided-clock flops
skew within a partition                                 80 ps per clock
skew across the hierarchy and between two clocks        100 ps at flops that exchange data
partition utilization and shape                         58% of the core at the floorplan, width to height about 1.5
routing layers                                          M1 to M6 in the partition, up to M7 in the top
spacing between partitions                              12 um at most
static IR drop                                          3% of the supply per rail, both levels together
SLVT cells                                              25% of the cells at most, LVT free
======================================================  ===========================================================

Structure
~~~~~~~~~

The cell counts are the plan's estimates, made for 16 far taps.

==========  ==============================  ==================================================================  =========
level       unit                            function                                                            plan
==========  ==============================  ==================================================================  =========
aec_port    ``port_clocks``                 ``div_start`` capture, dividers, bypass muxes, clock gates, resets  150
aec_port    ``port_config``                 register fields captured on ``clk_core``                            400
aec_port    ``win_align`` (2)               pair register with bank select, shifter of ``FAR_TAPS + 3``         2 x 1,500
                                            symbols at any of 32 offsets
aec_port    ``fir_replica``                 4 lanes of 40 product selects, carry-save groups, trees, adders     12,000
aec_port    ``lms``                         residual and sign, regressor line, tap registers with 3x            7,500
                                            multiples, tap access
aec_port    ``code_out``                    transmit level mapping, latency match, scale, round, saturate       1,500
aec_top     ``clk_entry``, ``top_clocks``   scan clock mux, AXI divider, reset synchronizers                    100
aec_top     ``axi_regs``                    AXI4-Lite slave and registers, on the top's ``clk_half``            4,000
aec_top     ``hist_packer`` (4)             packs 4 symbols per cycle into 64-bit words                         4 x 500
aec_top     ``hist_addr`` (4)               write pointer, pair reads, bank select, offset, valid               4 x 500
aec_top     ``tap_saver`` (4)               save and restore through the tap port, on ``clk_core``              4 x 300
==========  ==============================  ==================================================================  =========

The plan counted four partitions of about 25,000 cells and about 10,000 cells of logic in the top, about 110,000 cells
in all. That count was an estimate, to be corrected at the first synthesis. The product selects and carry-save rows
(4 lanes of 40 to 48 products of 22 bits) take about twice the estimate, so ``FAR_TAPS`` is set to 12, the smallest
accepted value, and the corrected plan follows the first synthesis at that value. No function is cut and nothing is
added to reach a size.

====================================  ===============  ===============  ==================
quantity                              first estimate   corrected plan   first synthesis
====================================  ===============  ===============  ==================
cells of one partition                25,000           38,200           38,164
registers of one partition            5,000            4,400            4,394
cells of the top's own logic          10,000           6,500            6,474
cells in all                          110,000          159,000          158,729
====================================  ===============  ===============  ==================

The top's count includes the 20 macros and the four partition boxes, which synthesis counts as cells.

Clocks
------

================  ==============================================  ========  ==========================================
clock             source                                          period    used by
================  ==============================================  ========  ==========================================
``clk_core``      top port, from the transmit PLL                 1.0 ns    the datapath and the 20 SRAMs
``clk_half``      divided by 2 in each partition and in the top   2.0 ns    residual capture, AXI4-Lite registers
``clk_quarter``   divided by 4 in each partition                  4.0 ns    LMS tap registers and their 3x multiples
``scan_clk``      top port                                        10 ns     all flops, in shift mode only
================  ==============================================  ========  ==========================================

The three functional clocks are synchronous, and their rising edges are aligned.

Dividers and ``div_start``
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level captures the ``div_start`` port in one ordinary ``clk_core`` flop, and its dividers load from that flop. The
top passes ``div_start`` to the partitions unregistered, so the five capture flops (one in the top, one per partition)
sample the same edge. The capture flop is clocked at the mean clock arrival like any other flop. A divider that sampled
the pin itself would sit at the clock root, about 280 ps ahead of the mean arrival, and would fail the port-register
timing of the sign-off. The first common rising edge of the divided clocks follows one core edge after the sampling edge
(Interface, Conventions).

The chip's clock controller launches the pulse from a ``clk_core`` register beside the clock entry. The top's
constraints therefore give 250 ps of the cycle to the chip, as the input delay of ``div_start`` against the mean clock
arrival, and the rest of the cycle carries the pulse unregistered across the top to the five capture flops.

The partition's constraints count the pulse from the partition's own mean clock arrival, so their figure follows from
the top's: the 250 ps outside the top, the route from the top's port to the partition pin, and the top's mean arrival
less the partition's. In the flat timing of the signed-off layouts at SS, the route to the farthest pin (``u_port0``)
takes 407 ps and the partitions' registers are clocked 13 ps after the top's. The pulse therefore reaches that pin
644 ps after the partition's mean arrival, and the other three pins 439 to 488 ps after it. The partition's constraints
keep 680 ps, the figure of the first budget (450 ps at the top's port, 150 ps of route and 80 ps of skew). It is later
than every measured arrival, so it holds the partition's own path from the pin to its capture flop shorter than the top
requires, and it is the safer figure. Note that it leaves only 23 ps for the partition's registers to be clocked ahead
of the top's, not the 80 ps of the other partition pins. The top's sign-off times the whole path through the
partition's timing view and meets it with 110 ps to spare at ``u_port0``.

The half divider is one toggle flop. The quarter divider is a two-flop Johnson counter that loads (1, 1) at the start
and whose first flop is the clock, so ``clk_quarter`` is high for two core cycles from the first common edge and low for
the next two. The dividers have no reset, so that no reset can move the phase of the divided clocks. Before the first
``div_start`` their phase is arbitrary.

Logic never reads the divider flops. A separate counter in the core domain, loaded from the same capture flop, gives the
position of each core cycle within the half and quarter periods. Phase decisions in the logic (transfer registers,
snapshot capture, the tap port) use this counter.

Bypass muxes and generated clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each divider output passes a clock mux wrapper on ``scan_mode`` and then a clock buffer wrapper. The mux selects the
partition's ``clk_core`` pin in shift mode, which then carries ``scan_clk``. The generated clock is defined on the
buffer output, not on the divider flop, so that its source covers the mux and the tree builder starts each tree at one
cell.

The ``clk_core`` branch of the partition passes through the same mux wrapper and a delay wrapper that matches the
divider's clock-to-output. The three branches then leave the dividers together and share one latency target. Without the
matched branch, the divided trees start 110 to 125 ps behind the core tree, which is more than the skew allowed between
clocks that exchange data.

The top's AXI divider has the same structure (capture flop, toggle flop, bypass mux, buffer). In shift mode the top's
entry mux, a wrapped cell beside the ``clk_core`` port, selects ``scan_clk``, so ``scan_clk`` reaches all flops of both
levels.

Clock gates
~~~~~~~~~~~

Clock gates are wrapped ICG cells with their test enable on ``scan_en``. They are used in two places:

- the tap registers of each group (near, far 0, far 1), closed while the group does not adapt
- the core-domain datapath of a far window, closed while the window is disabled

A group's gate opens for each tap write, from the tap port or a restore, through the edge that captures the write,
whatever the group's ``ADAPT`` and ``FAR_EN`` bits. A gate's enable is forced on while its domain is in reset, so that
the gated flops see the synchronous reset.

A disabled far window does not rely on its gate for the function. Its products are forced to zero at the tree input by
an enable on the ungated clock, and its gate closes only after the zeros have drained through the pipeline. When the
window is enabled again, ``hist_addr`` reads the banks at once and the window's LMS group opens only after the pipeline
has refilled with valid spans.

Crossing rule
~~~~~~~~~~~~~

A register or clock gate on ``clk_half`` or ``clk_quarter`` may sample a ``clk_core`` signal only from a ``clk_core``
register that does not change at a rising edge of that divided clock. Such a transfer register loads only at core edges
that are not half or quarter edges, as the phase counter gives them.

The rule is needed because of zero-delay simulation, in RTL and in the gate-level simulation of the sign-off. There the
divided clock rises one delta cycle after ``clk_core``, so a divided-clock register sees the value that a core register
took at the same edge. In silicon the divided clock arrives with the same latency and the register sees the old value.
The rule keeps the two in agreement. Paths from the divided clocks to ``clk_core`` and from ``clk_half`` to
``clk_quarter`` need no such care. Clocks gated by the ICG wrapper rise in the same delta as their source, so they
behave like the ungated clock.

All paths among ``clk_core``, ``clk_half`` and ``clk_quarter`` are timed in the functional mode. There is no false path,
clock group or multicycle inside the design.

Resets
------

Every reset is asserted and released through synchronizers of ordinary flops, so resets change only at clock edges. No
flop has an asynchronous reset pin, because the kit has no scan flop with one, and because an asynchronous assertion
would reach live logic at an arbitrary point of the cycle (a tap half updated, a bank half written). The edge timing of
each reset is given in Interface, Resets.

=================  ========================================  ========================================  ========================================
reset              synchronized in                           clears                                    keeps
=================  ========================================  ========================================  ========================================
``rst_n``          core domain of each partition and of the  datapath of all four partitions, the      register fields, dividers, phase
                   top                                       top's history, address and save logic,    counters
                                                             SAVE_VALID, PARITY_ERROR
``axi_rst_n``      the top's ``clk_half`` domain             AXI4-Lite slave, the register fields      taps, history, a save or restore in
                                                                                                       progress
soft reset of      core domain of partition ``p``, from      datapath of partition ``p``               dividers, the top's history of port
port ``p``         ``cfg_soft_reset``                                                                  ``p``, SAVE_VALID
=================  ========================================  ========================================  ========================================

In a partition ``rst_n`` passes a synchronizer of two flops, and one register then forms ``reset = !sync | soft``, which
drives the synchronous resets of the core-domain datapath. The half and quarter domains of the partition have no
synchronizers. They take their reset from core-domain transfer registers that follow the crossing rule. The half
domain's register loads at every core edge that is not a half edge. The quarter domain's register loads a released reset
only at the core edge two after a quarter edge, and an asserted one also at the core edge before a quarter edge, so that
the shortest soft reset, four core cycles, reaches a quarter edge before the core domain leaves reset (Interface,
Resets). The top's core domain has a synchronizer for ``rst_n``, and the top's ``clk_half`` domain has one for
``axi_rst_n``. In shift mode the synchronizer outputs are held inactive, so that shifting does not reset the design.

Each partition drives ``port_ready`` from a register in its core domain. It falls at ``C``, the edge at which the
datapath is cleared, and rises at ``Qr + 1`` (Interface, Resets). The AXI4-Lite side sees ``port_ready`` and the save
status through transfer registers that load only at core edges that are not half edges.

No port accepts a transfer while the logic behind it is in reset:

- The AXI4-Lite slave raises no ready or valid signal while its reset is asserted.
- A tap access, save or restore to a port whose ``port_ready`` is low is answered with SLVERR, and one that is running
  when ``port_ready`` falls is stopped (Interface, Tap access, and Interface, Save and restore).
- A tap request inside the partition is dropped when the datapath reset clears it.
- Symbols and residuals are ignored while the datapath is in reset. The cancellation codes are 0, and the transmit
  codes are 0 up to release 1.3 and 512 from release 1.4 on (Release 1.4).

A save clears SAVE_VALID when it starts and sets it only after the last word, so a save that a reset stops leaves no set
that a restore would accept.

Verification applies each reset alone, during traffic, and makes an access in the first cycle after each reset ends.

Modes and scan
--------------

=========  ===============  =============  =============================================================
mode       ``scan_mode``    ``scan_en``    clocks defined
=========  ===============  =============  =============================================================
func       0                0              ``clk_core``, ``clk_half``, ``clk_quarter``
shift      1                1              ``scan_clk`` alone (at the partition, on its ``clk_core`` pin)
=========  ===============  =============  =============================================================

Each mode has a constraint set at each level, and ``scan_mode`` and ``scan_en`` are held at their values by case
analysis.

The design is full scan. The kit's scan flops have only an inverted output, so the chains invert at each flop. Each
partition has four chains and the top two (port numbering in Interface, Top-level ports). The chains are stitched by
location after the first global placement and ordered by clock tree. A lockup latch is inserted where a chain passes
from one clock tree to another. No chain ends on the first stage of a synchronizer. With the 4,394 registers of the
first synthesis, a chain of a partition holds about 1,100 flops, and one load takes about 11 us at 100 MHz.

Memories and history
--------------------

=============  ========================  =====  ===============  ====================================================
macro          kit cell                  count  size (um)        use
=============  ========================  =====  ===============  ====================================================
history bank   ``fakeregfile_64x64``     16     8.36 x 28.0      1R1W, 64 words of 64 bits, 4 per port
tap store      ``fakeram7_64x21``        4      5.51 x 11.2      1RW, 64 words of 21 bits, 1 per port
=============  ========================  =====  ===============  ====================================================

Both macros are instantiated through wrappers (``hist_bank``, ``tap_store``) that carry the project's own simulation
models, since the kit's model of the 1R1W bank has other port names.

History banks
~~~~~~~~~~~~~

A history word holds 32 symbols of 2 bits. The packer of a port collects four symbols per cycle and writes one 64-bit
word every 8 cycles, to the even or the odd bank according to the word number, in both windows' copies at once. Each far
window has a separate copy of 64 even and 64 odd words, which is 128 words or 4,096 symbols (1.02 us at 4 GBd). The word
layout, the bank address and the write edge are given in Interface, Far windows and history.

The packer assembles each word in a shift register, which the four symbols of each cycle enter at the top, so the
oldest symbols end in the low byte. A write at a variable byte slot is avoided, because another front end read it
wrongly (Design Review, Findings of the design work).

A window needs a span of ``FAR_TAPS + 3`` symbols per cycle, since its four lanes of ``FAR_TAPS`` taps overlap. Such a
span can start anywhere in a word, so the window reads a pair of consecutive words ``W`` and ``W + 1`` in one cycle, one
from its even bank and one from its odd bank. The pair register then holds 64 symbols, and the shifter selects the span
at an offset of 0 to 31. The span fits the pair for ``FAR_TAPS`` up to 30. In steady state a window reads one pair every
8 cycles. After a delay change, or when the window is enabled, it reads the needed pair at once.

``hist_addr`` in the top is the only place that computes history addresses. For the span of each cycle it sends the
load strobe, the bank select and the valid bit in the cycle of the read data, and the 5-bit offset one cycle later, when
the pair register holds the data it applies to (Interface, Partition pins).

Delay range
~~~~~~~~~~~

The range of the far-window delay ``D`` follows from the read and write timing. Word ``w`` is written at core edge
``8w + 9``, and the pair for cycle ``c`` is read at edge ``c - 2``. The span of cycle ``c`` starts at symbol
``s = 4c - D - F + 1`` (``F`` is ``FAR_TAPS``), which advances by 4 each cycle.

The lower bound comes from the newest word. The pair ``(W, W + 1)`` is first read for the first cycle whose span starts
in word ``W``, which is ``c = 8W + ceil((D + F - 1) / 4)``. Its second word is written at edge ``8W + 17`` and must be
in the bank one edge before the read, so ``c - 2 >= 8W + 18``. This gives ``ceil((D + F - 1) / 4) >= 20``, or
``D >= 78 - F``.

The upper bound comes from the oldest word. The slot of word ``W`` is written again by word ``W + 128`` at edge
``8W + 1033``. The latest read of ``W`` occurs when a delay change or an enable loads the pair ``(W, W + 1)`` while the
span starts at the last symbol of ``W`` that its residue modulo 4 allows. That read must come at edge ``8W + 1032`` or
earlier, which holds for all ``D + F <= 4109`` and fails for larger values.

The resulting range is given in Interface, Far windows and history, and a delay write outside it is refused. Inside the
range a read and a write of one bank address on one edge cannot occur, and the bank model asserts against it. Echo
components at delays between the near window and the lower bound of the range are not covered by any tap.

Valid bits and power-up
~~~~~~~~~~~~~~~~~~~~~~~

The banks power up with random contents and are not cleared. ``hist_addr`` counts the words written since the top's
history left reset and sends a valid bit with each span. Until a window's span is valid its products are zero and its
LMS group holds, so no random word reaches a tap or a code. Random start states are part of the gate-level simulation.

Tap store
~~~~~~~~~

The tap store of a port saves the 40 taps for a fast wake, one per word in the first 40 of its 64 words. Each word
holds a tap's 20 bits and an even parity bit. The store powers up random as well, so a restore is accepted only while
SAVE_VALID shows a complete save since ``rst_n``. A restore reads and checks all 40 words before it writes any tap. If
one word fails, PARITY_ERROR is set and no tap is written. The operation timing and its answers are given in Interface,
Save and restore.

The tap saver registers each tap value as it arrives from the partition's ``tap_rdata`` pins and forms the parity bit
from that register, in front of the store. This keeps the parity tree off the 1 ns path from the partition pin and
leaves the save schedule unchanged.

Pipeline and latency
--------------------

Symbols sampled at core edge ``e`` pass six register stages:

=====  =====================================================================  ==========
stage  function                                                               loads at
=====  =====================================================================  ==========
1      input register                                                         ``e``
2      product selects and first carry-save levels, registered as rows        ``e + 1``
3      rest of the carry-save trees                                           ``e + 2``
4      final adder                                                            ``e + 3``
5      scale, round and saturate, transmit level mapping                      ``e + 4``
6      code registers                                                         ``e + 5``
=====  =====================================================================  ==========

The six stages give the symbol latency of Interface, Symbol and code ports, which leaves three cycles of the nine
allowed for closure. The transmit code is delayed to the same stage, so the two code buses stay equal.

A residual sample taken at quarter edge ``E`` follows this path:

=====================================================================  ==========
step                                                                   loads at
=====================================================================  ==========
residual register, on ``clk_half``                                     ``E``
sign and dead-zone test, tap update at the next quarter edge           ``E + 4``
product rows of the new taps                                           ``E + 5``
trees and final adder                                                  ``E + 7``
scale, round and saturate                                              ``E + 8``
code registers                                                         ``E + 9``
=====================================================================  ==========

The residual loop runs from the cycle in which the sample is driven (``E - 1``) to the cycle in which the first code
that uses the new taps is seen (``E + 9``). This is the loop latency of Interface, Residual port and adaptation, six
cycles inside the sixteen allowed.

Widths
~~~~~~

A tap has 20 bits and a symbol level at most 3, so a product has 22 bits. With 40 taps the largest sum is ``40*3*2^19``,
about 62.9 million, and with 64 taps about 100.7 million. Both stay below ``2^27``, so a 28-bit sum is exact. Stage 2
registers carry-save rows instead of the 160 products of 22 bits. Each lane has three groups (the near window and each
far window) of at most 16 products, and each group is reduced to three rows of 26 bits. The products enter the trees
offset to positive values, and 16 of them sum below ``2^26``, so the rows are exact. The 12 groups give 936 flops
instead of 3,520. The same rows are the only wires that leave the product band toward the trees.

Residual phase
~~~~~~~~~~~~~~

The partition samples the residual at every half edge, so two samples arrive in each quarter cycle. The LMS uses the
sample taken at the half edge that coincides with a quarter edge. The other sample is not used and changes nothing. One
residual register cannot serve both, because the quarter-rate LMS would see only one value of two.

Adaptation alignment
~~~~~~~~~~~~~~~~~~~~

The sample taken at quarter edge ``E`` is compared with the regressor of symbol ``m = 4E - d``, where ``d`` is the
programmed delay in symbols (Interface, Residual port and adaptation). The regressor of a symbol is what the product
selects used for it: the 16 near symbols and the two far spans with their valid bits, for that symbol's lane.

The regressor line holds eight snapshots, one taken per quarter period, and delays them by whole quarter periods. Each
snapshot is captured in a programmable one of the four core cycles of the quarter period and from a programmable lane.
The delay in symbols is therefore made of whole quarter periods (16 symbols), whole core cycles (4 symbols) and a lane
(1 symbol), so it can be set in one-symbol steps over the full range. The snapshot registers are in the core domain,
and the one that the quarter-domain LMS reads follows the crossing rule.

The snapshots already in the line when ``LMS_DELAY`` changes were taken with the old alignment. ``ADAPT`` must therefore
stay 0 after a change until the line has refilled, for the time given in Interface, Residual port and adaptation.

Tap-to-product path
~~~~~~~~~~~~~~~~~~~

The tap registers and their 3x multiples are on ``clk_quarter``, and the product selects that read them are on
``clk_core``. Between them there is one mux level per product and no arithmetic, because the multiples are registered
beside the taps. Each tap fans out to four product selects, one per lane.

This path is a timed 1 ns relation, and no multicycle is valid on it. Each core cycle brings four new symbols that must
be multiplied by the taps held in that cycle, so the core edge right after a quarter edge already samples the new tap
value. Of the 1,000 ps, 30 ps go to uncertainty and up to 80 ps to skew between the quarter and core trees, which leaves
about 890 ps for the tap's clock-to-output, the fanout, the product select and the first carry-save levels. A copy of
the taps in the core domain would not remove the relation, since the copy would load from the taps on the same pair of
edges, and it would add about 1,700 flops.

History read path
~~~~~~~~~~~~~~~~~

The history read is fixed at one core cycle, from the bank's read clock in the top to the pair register in the
partition. Of the 1,000 ps, 30 ps go to uncertainty, 80 ps to skew across the hierarchy and about 240 ps to the bank's
access of 218 ps with the 10% derate. That leaves about 650 ps for the route from the bank row to the partition's north
pins, the bank select and the setup of the pair register (plan estimate).

Timing constraints
------------------

The constraints stand per level and per mode, arranged by clock and interface. In the func mode all paths among
``clk_core``, ``clk_half`` and ``clk_quarter`` are timed. The input and output delays are those of Interface, Top-level
ports, against the mean clock arrival at the registers, and the budget of ``div_start`` is given under Dividers and
``div_start``.

The top sees each partition through its Liberty view, whose arcs refer to the partition's ``clk_core`` pin. The ``res``
pins are captured inside by ``clk_half``, so the top constraints give them their real phase with a multicycle pair
counted at the capture end, ``-setup -end 2`` and ``-hold -end 1`` in ``clk_core`` cycles. The pair restores the 2 ns
setup relation of the half-rate capture and keeps the hold check at 0 ns. It relaxes nothing that the silicon sees, and
the flat timing across the hierarchy confirms it. This is the only timing exception of the design.

The partition's Liberty and LEF views are written one corner per session, from a constraint set without
``set_driving_cell``.

Clock tree
----------

``clk_core`` enters the top at the middle of its south edge, between ``u_port1`` and ``u_port2``, and an H-tree carries
it to the ``clk_core`` pin at the middle of each partition's north edge. To the outer partitions this is about 89 um up
and 207 um across, so the trunk is about 296 um long in each branch.

=======================================================  =======  =======================================
segment                                                  budget   limit
=======================================================  =======  =======================================
``clk_core`` port to each partition's clock pin          200 ps
partition clock pin to the flops of all three clocks     340 ps
total, to ``clk_core`` flops                             540 ps   590 ps
total, to divided-clock flops                            540 ps   700 ps
skew within a partition, each clock                      60 ps    80 ps
skew between clocks and across the hierarchy             80 ps    100 ps
=======================================================  =======  =======================================

All three clocks of a partition share the 340 ps target, so the margins are 50 ps to the ``clk_core`` limit and 160 ps
to the divided-clock limit, and 20 ps on each skew limit. The divider's clock-to-output and the bypass mux lie inside
the 340 ps, both in the divided branches and, through the matched delay, in the core branch. The top's flops and the
SRAM clock pins are balanced to the partitions' flop arrival, within the hierarchy skew. The SRAM clock pins are taken
off the tree builder's macro tree and hung on the register tree, because it otherwise clocks them far ahead of the
flops.

Floorplan
---------

Partition
~~~~~~~~~

The outline of ``aec_port`` is derived from the first synthesis. The placed cells take 5,854.2 um2, which is
5,498.4 um2 of synthesized cells, 320.3 um2 added by the swap to scan flops and 35.5 um2 of well-tap cells. At 58%
utilization the core needs 10,093 um2. The die is 1.5 times as wide as it is high and has a core margin of 1.08 um. The
smallest such die whose core holds 10,093 um2 is 311 rows of 0.27 um high, or 83.970 um, and 1.5 times that on the
site grid is 125.928 um. The core is then 123.768 x 81.810 um, which the placed cells fill to 57.8% at the floorplan.

The 58% limit applies to this figure, which counts the synthesized cells on the floorplan with each flop at the size
of the scan flop that replaces it, and the well taps. The utilization report measures it on the floorplan of each
build and holds it to 58% within 4 points. Placement, the clock tree and repair then add cells, so the routed
partition fills more of the core. Its figure is reported beside the floorplan's with what each step added, and it is
not judged against 58%. The routed partition of release 1.0 compares as follows, in a core of 10,125.5 um2:

=================================  ==========  ===========
cells                              area (um2)  utilization
=================================  ==========  ===========
synthesized cells                  5,498.41
scan flop swap                     320.32
well taps                          35.46
at the floorplan                   5,854.19    57.8%
lockup latches                     1.78
clock buffers and inverters        49.56
repair buffers and inverters       311.79
resized cells                      19.61
logic changed by repair            29.07
tie cells                          10.80
routed                             6,276.80    62.0%
=================================  ==========  ===========

Repair buffers are counted net of the synthesized buffers that repair removed, and the logic row likewise. An ECO on
the routed partition adds to the rows below the floorplan and leaves the judged figure as it is.

The plan estimated 3,800 um2 of placed cells from 5,000 scan flops at 0.36 um2 and 20,000 other cells at 0.10 um2.
Its outlines are compared with the result below.

=======================  ==================  =========================
quantity                 plan estimate       first synthesis
=======================  ==================  =========================
placed cell area         3,800 um2           5,854.2 um2
core area at 58%         6,550 um2           10,093 um2
partition die            100 x 66 um         125.928 x 83.970 um
top die                  450 x 122 um        549.99 x 137.16 um
=======================  ==================  =========================

The codes (``tx_code``, ``ec_code``) are on the south edge and all other pins on the north edge. The north pins run west
to east as ``hist1_*``, ``hist0_*``, ``sym``, ``res``, ``cfg_*`` and ``tap_*``, with ``clk_core`` at the middle of the
edge and the dividers beside it. There are about 430 north pins on M5 at a pitch of 0.192 um, which use about a
sixth of the 2,620 vertical M5 tracks of the 125.9 um edge.

The aligners sit under their history pins. The product selects fill the middle, with the tap registers interleaved among
them and the first carry-save levels beside them, and the trees and the code output stage lie toward the south edge. The
160 products of 22 bits crossing one cut to the trees would take about 58% of the 6,120 vertical M3 and M5 tracks of
the 125.9 um width, while the 936 bits of carry-save rows take about 15%. Supply pins are on M6, and signals use M2 to
M6.

Placed at the SS corner with 5% derates and the setup uncertainty, the partition gives these results:

==========================================  ================
check                                       result
==========================================  ================
worst setup slack at 1 ns                   +20.5 ps
global routing overflow on M3 and M5        0
placed netlist against the RTL              proved equal
==========================================  ================

Top
~~~

From south to north the top holds:

- a 4.05 um band for the code port buffers
- the four partitions in a row, 12 um apart at most, with ``clk_core`` entering between ``u_port1`` and ``u_port2``
- an 8.1 um channel
- the bank row, 28 um high, in which each port's four banks and tap store stand directly behind its partition
- a north band of 10.8 um with the AXI4-Lite registers and the north pins (``sym_p*``, ``res_p*``, ``s_axi_*``,
  resets, ``div_start``, scan)

A core margin of 1.08 um surrounds the die, and a band of 4.05 um lies inside it at each side. The width is
4 x 125.928 um of partitions, 3 x 12 um of gaps and 2 x 5.13 um of margin and band, 549.97 um, which the site grid
rounds to 549.99 um. The height is 1.08 + 4.05 + 83.97 + 8.1 + 28 + 10.8 + 1.08 um, 137.08 um, which whole rows round
to 137.16 um. The partitions stand on a 0.432 um grid, on which sites and M5 tracks coincide, so that their pins stay on
the top's tracks. Their step is rounded down on that grid, so the gaps come to 11.88 um.

In the bank row the banks are mirrored in pairs, so that two banks' pin edges face one 16.2 um channel. A port's five
macros are about 39 um wide together and lie within the western 90 um of the space behind its partition, and its
packer, address logic and tap saver fill the space beside them. Signals use M2 to M7. These sizes follow the partition
outline and are recomputed with it.

Power
-----

The partition's grid has M1 and M2 rails and M5 and M6 straps at a 10.8 um pitch, with its supply pins on M6. The top
adds an M6 and M7 mesh over the whole die and a dense M5 grid over the banks' M4 supply stripes. Its supply pins are
its M7 straps over their whole length, and the chip's grid lands on every one of them, so the top's drop is counted
from those pins to the cells, the macros and the partition pins, and the partition's from its M6 pins. Only the core
grid places vias between M6 and M7, because two grids that place vias on one crossing break the cut spacing.

The static drop of 3% per rail is split between the levels, because the drop inside a partition adds to the drop in
the top that feeds its pins: 1% for the partition and 2% for the top. The sign-off solves it at the typical corner
(0.7 V), so the top's share is 14 mV. The mesh is sized for 20% under that share, 1.6%, at the worst rail and the
worst bank.

The drop in the top has two parts. Logic cells draw through their M1 and M2 rails into the M5 straps at 10.8 um,
which the mesh pitch barely changes. A bank draws about 8 mA (its planned 3 mW and its Liberty clock energy) from an
area of 8.36 x 28 um, through its M4 stripes and the dense M5 into whichever M6 strap crosses it, and along that strap
to the nearest M7 strap of its rail, so its drop grows with the pitch. Meshes of 0.544 um straps on M6 and M7 at equal
pitch were routed and solved with the sign-off's ``ir`` and ``power`` checks (run record Top power grid):

=============  =======================  ====================  =====================  ==============================
mesh pitch     M6 and M7 tracks used    worst bank            worst rail (top)       note
=============  =======================  ====================  =====================  ==============================
2.16 um        50%                      0.22%                 1.43%                  densest tried
4.32 um        25%                      0.33%                 1.38%
6.48 um        17%                      0.54%                 1.49%
8.64 um        13%                      0.71%                 1.53%                  chosen
10.8 um        10%                      1.41%                 1.73%                  over the margin
=============  =======================  ====================  =====================  ==============================

With the earlier grid (0.288 um M6 at 10.8 um, M7 at 21.6 um and M5 at 2.16 um over the banks) the tap stores dropped
5.5%, and with the dense M5 alone 4.6%. The mesh at 8.64 um is the widest that holds the margin, and it gives back three
quarters of the M6 and M7 tracks that the mesh at 2.16 um takes. The figures of the signed-off layout, with the partition's
own drop beside them, are given in the README.

Each history bank is assumed to take 3 mW and each tap store 1 mW, 52 mW for the 20 macros.
These figures are assumptions of the plan, and the static IR analysis uses them for the macros. The power of the logic
is taken from the activity of the sustained workload run of the testbench.

LVT is the main flavour for flops, logic and clock buffers. SLVT is used only by timing repair, for at most 25% of the
cells.

SRAM views
----------

Both macros have a Liberty view at the typical corner only. Timing at the SS and FF corners uses that view with a 10%
derate on the macro arcs. Each figure that rests on it (the history read path, the tap store paths, the clock arrival
at the SRAM pins and the macro power) is an estimate and is marked as such in the results.

Release 1.1
-----------

Release 1.1 narrows the cancellation-code clamp to -127 .. 127 (Interface, Symbol and code ports), so that a replica
that saturates at both ends carries no half-step DC offset into the hybrid. The transmit codes, the latency, the
adaptation and every register are those of release 1.0.

The change is made as an ECO on the signed-off release 1.0 layouts. The release 1.0 sources, constraints and flow
scripts are unchanged, so make still rebuilds the release 1.0 databases. The RTL, model and testbench changes are
patches in ``eco/ec_clamp``, which make applies to a copy of the sources under ``build/``. The testbench copy adds the
``clamp`` run.

Gate change
~~~~~~~~~~~

The new clamp differs from the old one only where the old one gave -128 (``8'h80``), which becomes -127 (``8'h81``).
The next value of each lane's stage 5 cancellation-code register (``ec_scaled``) therefore differs in bit 0 alone:

    ``d0' = d0 | (d7 & !d6 & !d5 & !d4 & !d3 & !d2 & !d1)``

where ``d7`` .. ``d0`` are the lane's release 1.0 register inputs. These already hold the synchronous reset and the
valid gating, which give 0 and never match the decode. The decode takes two NOR3 cells and one AO31 cell a lane, 12
cells for the four lanes. The sign-off's equivalence check proves the changed netlist against the synthesis of the
patched RTL.

Layout change
~~~~~~~~~~~~~

The partition's ECO script (``eco/ec_clamp/aec_port.tcl``) starts from the routed release 1.0 database. It finds the 32
``ec_scaled`` registers by name and builds each lane's decode from their input nets. Each new cell is placed in the
nearest run of fill cells beside the lane's bit 0 register, where the fill under it is taken out, and no other cell
moves. Only the 44 nets that the change touches are routed again. The script then fills, extracts and writes the
layout, and make writes the partition's GDS, abstract and timing views from it as for release 1.0. Scan chains and the
clock tree are those of release 1.0.

The top's own layout is that of release 1.0. Its GDS is merged again with the changed partition, and the top is signed
off again with the partition's new views and sign-off report. Each level has its own sign-off configuration for the
ECO, with the same limits, a frozen table and the ECO's own goals. The partition's table starts from its release 1.0
layout and keeps the ports, pins, pin order, outline, placement and clock tree, and its goals allow no release 1.0 cell
moved or removed and at most 24 cells added, twice the count that the gate change needs. The top's layout file is the
release 1.0 file itself, so its physical kinds stay by construction. The sign-off refuses to compare a layout with
itself, so the top's table compares the ports, netlist, clock tree and logic with the release 1.0 netlist, and its
goals allow no cell added, removed or resized.

Release 1.2
-----------

Release 1.2 lowers leakage on the release 1.1 layouts of both levels. Its function, ports, pins, outline, placement and
wires are those of release 1.1, and only the threshold-voltage flavour of cells changes. The kit's LVT, SLVT and RVT
cells share footprints and pins, so a swap needs new views and GDS and no new placement or routing. At TT an RVT
inverter leaks about a tenth of an LVT one and an SLVT one about ten times as much.

Swap rule
~~~~~~~~~

The swap script (``eco/vt_swap``) reads the routed release 1.1 partition, or the top's release 1.0 layout, which release
1.1 keeps, with its extracted parasitics, at SS and FF together. It moves cells up one flavour in rounds of falling
slack, with a timing update after each round: SLVT logic to LVT first, then LVT registers to RVT, then LVT logic to RVT,
so that slack goes first where a swap saves most. A round swaps every cell whose worst path keeps the round's threshold
of setup slack (300 ps down to 15 ps for logic, 25 ps for registers). Each endpoint must then keep 15 ps, or the slack
that it had at the start where that was less. A path under its floor takes back the round's swaps on it, the slowest
cells first, and then those on its nets, its registers' clock leaves and its fan-in. A round that still fails is
taken back whole. A second pass over the logic rounds gives the cells taken back another chance.

The guard band of 15 ps covers the timer that the script uses. Release 1.1 signed off 9.1 ps of setup, and the router's
timer read the same endpoint 3.7 ps lower and the worst hold 0.1 ps higher than the sign-off did. At the top it read
the worst hold 2.5 ps lower. An endpoint under the guard band may lose up to 0.5 ps while it stays 0.5 ps clear of the
level's start worst, because a slower register has less clock pin load and so moves its leaf's clock by tenths of a
picosecond. Measured after the swap at every func endpoint that the router's timer reads under 30 ps, that timer read
at most 2.1 ps more slack than the sign-off in the partition and 5.9 ps at one endpoint of the top, within the 5.2 ps
and 6.8 ps that the guard band leaves above the release 1.1 hold figures (run record Release 1.2 leakage recovery).

These cells keep their flavour:

- the clock network, traced back from every clock pin through buffers, gates, muxes and dividers, since the insertion
  limits rest on it, and every cell that loads a clock net at a data pin, such as a divider's feedback, since it sets
  that net's delay;
- the buffers and inverters that spread ``scan_en`` and ``scan_mode``, whose nets case analysis holds, so that the timer
  gives them no transition while the slew limit still applies to them;
- in each level, the cells on paths from its data inputs and to its outputs, and at the top also those on paths into
  and out of the partitions. The top's flat timing of release 1.1 left only 12.6 ps on these paths, less than the
  budgets' split or the partitions' views show, and the partition's ``rst_n`` arc is about 310 ps early. A first swap
  that judged them in each level's own timing left flat timing at -243.9 ps, and a swap of the top's own AXI4-Lite
  paths put its views 7.2 ps from flat timing (run record Release 1.2 leakage recovery).

The top's leakage at its power corner is mostly that of the memories' own views (2.578 of 2.649 mW at TT in release
1.1). No flavour of the top's own cells can take it below 2.578 mW, 2.7% under release 1.1's figure, so the top's
target of half is out of reach of a swap and stands open (Release 1.2 in the README).

The partition's views are written again from the swapped partition. Its LEF abstract differs from release 1.1's only
by the obstructions that the abstract writer puts over the whole block on the RVT implant layers (``RVTN`` and
``RVTP``), as it does on the LVT and SLVT ones, and its pins and routing obstructions are unchanged. The top is
swapped against those views and its own views are rebuilt, and both GDS are merged again with the kit's RVT layouts.
Each level has its own sign-off configuration with the same limits. Its frozen table starts from the release 1.1
layout of that level and keeps the ports, pins, pin order, outline, placement, clock tree and logic, and every routing
and via layer of the level, so that no wire may change. Its goals allow no cell added, removed or moved and no net
rerouted, and hold the leakage at half of release 1.1's and the total power at release 1.1's.

Release 1.3
-----------

Release 1.3 adds spare cells to the release 1.2 layouts of both levels, so that a fault found after the base masks are
made can be fixed by a change of the metal and via masks alone. Its function, ports, pins, outline and every cell and
wire of release 1.2 are unchanged. The spares stand in clusters in free sites, with their inputs tied and their outputs
open, and a later release connects them by metal.

Cluster
~~~~~~~

The fixes that this design is likely to need are a lost inversion, a missing qualifier on an enable or a valid, a
wrong select, and a control bit that must be delayed by a cycle or held. A cluster holds the cells for these. All are
LVT cells of the kit at the drive of the design's own logic.

================  ===========  ========  =================================================================
Cell              Partition    Top       Use
================  ===========  ========  =================================================================
``INVx1``         1            1         a lost inversion, a select's complement
``INVx3``         1            -         an inversion on a long net
``BUFx4``         1            1         a long net, or a new load on a loaded one
``NAND2x1``       2            1         a qualifier (AND with the inverter), a NAND-NAND multiplexer
``NOR2x1``        2            1         a qualifier on an active-low signal, an OR with the inverter
``AOI22x1``       1            1         a 2:1 multiplexer with two inverters, an AND-OR qualifier
``OAI21x1``       1            -         an OR-AND qualifier
``XOR2x1``        1            1         an inversion under control, a compare of two bits
``SDFHx1``        2            1         a bit delayed by a cycle, or held with the multiplexer around it
``TIELOx1``       1 or more    1         ties the inputs of its part of the cluster
================  ===========  ========  =================================================================

One partition cluster builds a held register (a flop with the AOI22 multiplexer and both inverters in its feedback),
a one-cycle delay of two bits, or two independent two-input qualifiers and a three-input one. ``SDFHx1`` is the
design's own flop, so that a new register joins a scan chain like any other in a later revision. The top's smaller
cluster builds one held or delayed bit, or one qualifier with an inversion. Its registers lie in narrow strips beside
the banks and in the north band, so it has about as many clusters as the partition, of about half the size, for the same share of spares.

Number and flavour
~~~~~~~~~~~~~~~~~~

Each level gets about 1% of its own standard cells, tie cells aside: 35 clusters of 12 (420 spares) for the partition's
42,424 cells and 32 clusters of 7 (224) for the top's own 21,244.

The spares are LVT, the design's main flavour. A spare that never switches costs only its leakage, which with its
inputs tied low is 0.55 uW at TT for the partition's 420, 1.9% of its release 1.2 leakage, by the sign-off's table of
instances. RVT spares would leak a tenth of that, but at SS a ``NAND2x1`` driving
5.8 fF takes 53 ps in RVT against 43 ps in LVT, and the fix that needs a spare is usually on a path that has just been
found to be wrong, with no time to spare for a slower gate.

Placement and distance
~~~~~~~~~~~~~~~~~~~~~~

The distance from a register to its nearest cluster is bounded by the delay that one spare gate and its wire may add
at SS. A fix places the spare between a register's fan-in and its pin, so it adds a wire of up to twice the distance
*d*, each half driven by an ``x1`` gate. At SS an LVT ``INVx1`` adds 5.09 ps per fF, and the signal wire has 0.173 fF
and 32 ohm per um, so the wire adds 1.76 ps per um of *d* plus 0.0056 ps times *d* squared. A fix is allowed 60 ps,
6% of the period, of which the spare gate itself takes 24 ps (``INVx1`` into 2.9 fF). The remaining 37 ps gives *d* =
20 um, which applies at both levels because the top's own logic uses the same cells and wires.

Cluster centres come from a k-centre search over the level's own registers: each new centre stands at the register
furthest from those before it, and then each centre moves to the middle, in Manhattan distance, of the registers nearest
to it. The centres therefore follow the registers and, at the top, fall into the north band and the strips beside each
port's history packer and bank address logic. Before placement the largest distance is 14.9 um in the partition with
35 centres and 18.9 um at the top with 30. Placement can move a cluster some microns off its centre, so once all are
placed, a register that is left more than 18 um from the bounding box of its nearest cluster gets a cluster of its
own, centred on it. The top needed two such clusters.

The cells go into the free sites of the routed layout, in runs of fill cells that lie outside every placement blockage
(at the top, the bank channels where the memories' pins escape and the gaps between partitions), more than 2 um from a
macro and more than 2 um from the die's edge, where the pins are. A cluster's cells with M1 shapes alone take the
nearest run within 6 um of the centre that holds them all and a tie cell, or else the nearest runs that hold them, each
part with its own tie cell. ``SDFHx1`` and ``XOR2x1`` carry M2 shapes of their own, so each takes the nearest free
sites where that M2 keeps 90 nm along the track and 36 nm across it from the signal wiring already there.

Connection
~~~~~~~~~~

Every input of a spare, flop clocks included, is tied low through a tie cell of its own cluster. The flops are
therefore off the clock tree and out of the scan chains, since the tree is frozen, and their outputs and those of the
gates are left open. Instances are named ``spare_c<cluster>_<cell>`` and tie nets ``spare_c<cluster>_low<part>``, so
that a fix and the frozen check find them by name. They are marked do-not-touch in the database.

The router takes the tie nets alone, on M2 and M3 (with V1 and V2, and the M1 of the pins). Every other net is marked
special while it routes, so that its wiring stands as a fixed obstacle, and is given back unchanged after it. The
stage compares every other net's wiring before and after, shape by shape, and the router's rule check must then find
no violation on the whole layout. Where a spare pin has no way in under the held wiring, or a tie wire fails to
close beside it, the cell moves to the nearest free sites in another row and every tie net is routed again.

The partition's views and GDS are rebuilt from its layout with spares, and its LEF abstract is unchanged. The top gets
its spares against those views, and its own views and both GDS are rebuilt. Each level has its own sign-off
configuration with the same limits. Its frozen table starts from the release 1.2 layout of that level and keeps the
ports, pins, pin order, outline, placement, clock tree and logic, with only the spare and tie cells excepted, and V3 and
every layer above it, which the tie nets do not use. Its goals allow no cell removed or moved and no net
rerouted, exactly the spares and tie cells added (494 in the partition, 256 at the top), and hold leakage and power to
release 1.2's levels. The sign-off's figure of rerouted nets also counts each new tie net, which had no wiring at the
start, so the goal takes the tie nets, one for each tie cell, off it.

Release 1.4
-----------

Release 1.4 makes every lane of ``tx_code`` idle at 512, the transmit DAC's mid-scale, while a port's datapath is in
reset and until the codes of the first symbols sampled out of reset appear (Interface, Symbol and code ports). Releases
1.0 to 1.3 gave code 0 there, the DAC's most negative level. ``ec_code``, the latency, the adaptation and every other
code are those of release 1.3.

The change is made in the metal and via masks alone, with the release 1.3 spare cells. No cell is added, removed, moved
or resized, and every base layer of release 1.3 stays. The RTL, model and testbench changes are patches in
``eco/tx_idle``, which make applies to a copy of the release 1.1 patched sources. In the RTL the cleared value of bit 9
of each lane's stage 5 and stage 6 transmit registers (``tx_scaled`` and ``tx_code``) becomes 1, eight registers in each
partition. The testbench copy adds the ``idle`` run.

Gate change
~~~~~~~~~~~

The release 1.3 netlist loads the two stages as follows, where ``reset`` is the datapath reset register's output and
``valid`` is ``valid_line[2]``:

=================  ===============================================  ==================================================
register           release 1.3 input                                release 1.4 input
=================  ===============================================  ==================================================
``tx_scaled`` bit  ``d = load & m``, ``load = !(reset | !valid)``   ``d' = d | !load = NAND(!d, load)``
``tx_code`` bit    ``d = NOR(qn, reset)``                           ``d' = !qn | reset = NAND(qn, !reset)``
=================  ===============================================  ==================================================

In stage 5, ``m`` is the selected ``TX_LEVEL`` bit, and the AO221 cell that drives ``d`` already holds ``load`` in every
term, since each of its AND3 selects takes the buffered ``load`` net. The OR2 of ``reset`` and ``valid_line[2]``'s QN
is the clear, whose inverter drives ``load``. Each stage 5 register therefore takes an inverter on its old data net
and a NAND2 of that and ``load``, and the old AO221 keeps driving, now into the inverter. In stage 6, ``qn`` is the
stage 5 register's QN and ``reset`` is the NOR2's other input. Each stage 6 register takes a NAND2 of ``qn`` and the
inverse of that same reset net, which one shared inverter gives, so that the reset keeps the branch of its tree that
it had. The old NOR2 stays in place with its output open. The stage finds the registers by name, reads the stage 6
NOR2s and the stage 5 clear from the netlist, and stops if one differs. That the old stage 5 data already holds
``load`` is not checked by the stage, and the sign-off's equivalence check proves the result.

A spare NAND2 serves as such, and so do an OAI21 with A2 left tied low and an AOI22 with B1 and B2 left tied low. An
inverter is an ``INVx1``, an ``INVx3`` or a NOR2 with both inputs on one net. The change takes 13 spares of three
clusters. The sign-off's equivalence check proves the changed layout against the synthesis of the patched RTL.

====================  =====================  ========================  =====================================
use                   lane 0 .. 3            cell                      distance from its register (um)
====================  =====================  ========================  =====================================
stage 5 inverter      0, 1, 2, 3             c20 nor2_1, nor2_0,       7.8, 7.4, 7.6, 7.5
                                             inv3, inv1
stage 5 NAND2         0, 1, 2, 3             c20 aoi22, oai21,         7.6, 6.2, 6.5, 7.4
                                             nand2_0, nand2_1
reset inverter        shared                 c06 nor2_1                16.1 (from the registers' middle)
stage 6 NAND2         0, 1, 2, 3             c23 oai21, nand2_0,       15.3, 15.2, 15.9, 15.6
                                             aoi22, c06 nand2_1
====================  =====================  ========================  =====================================

Each spare is the nearest free one of its function to its register, and all lie within the 20 um derived for release
1.3. After the change 407 of the partition's 420 spares are free. Clusters 20 and 23 keep their flops, buffer, XOR2
and some gates, and cluster 06 all but two of its cells. The hand-off's spare map marks the used cells. The change
takes the AOI22 and OAI21 cells of clusters 20 and 23 as NAND2 gates, so 33 registers are then more than 20 um from
a free AOI22 (24.38 um at most) and 46 from a free OAI21 (24.27 um). Every other gate kind stays within 19.44 um. A
NAND2 function cannot be drawn from fewer of the nearby single cells, because the three clusters within reach hold
six NAND2 cells for the eight NAND2 functions. The distance check lists the two kinds as a miss.

Layout change
~~~~~~~~~~~~~

The stage (``eco/tx_idle/aec_port.tcl``) starts from the routed release 1.3 partition with its parasitics. It moves the
spares' inputs from their tie nets to the design nets, moves each register's data pin to its new gate, and routes only
the touched nets, with every other net held as the spare stage held them and compared shape by shape afterwards. The
router's rule check must then find no violation on the whole layout. The touched nets are the 10 design nets that gain
or lose a pin (the four old stage 5 data nets, ``load``, the stage 6 reset net and the four stage 5 QN nets), the 5 tie
nets that lose spare inputs, and the 13 new nets. The four old stage 6 data nets have no pin left and go. The
partition's sign-off goal allows 32 rerouted nets, these 28 and the four that go.

Every path that the change lengthens passes two spare gates, so it has two of the 60 ps allowances derived for release
1.3. At SS the change costs these paths 76 to 113 ps of setup slack, by the stage's own timer, and leaves them 195 ps
or more. The new nets are 1.2 to 30.3 um long, the shared reset inverse the longest.

The top's own layout is that of release 1.3. Its GDS is merged again with the changed partition, and the top is signed
off again with the partition's new views and sign-off report, as for release 1.1. The partition's frozen table starts
from its release 1.3 layout and keeps the ports, pins, pin order, outline, placement, clock tree and base layers. Its
goals allow no cell added, removed, moved or resized. The top's layout file is the release 1.3 file itself, so its
physical kinds, each routing and via layer among them, stay by construction, and its table compares the ports,
netlist, clock tree and logic with the release 1.3 netlist.

Release 1.5
-----------

Release 1.5 lets the shortest soft reset clear the taps before the datapath leaves reset (Interface, Resets). The
partition's transfer register ``reset_quarter`` loads an asserted reset also at the core edge before a quarter edge
(Resets). Every code, latency and register of release 1.4 is kept.

The change is made in the metal and via masks alone, with one release 1.3 spare cell. No cell is added, removed,
moved or resized, and every base layer of release 1.3 stays. The RTL, model and testbench changes are patches in
``eco/quarter_reset``, which make applies to a copy of the release 1.4 patched sources. In the RTL the load condition
of ``reset_quarter`` becomes ``edge_phase[2] | (reset & edge_phase[3])``. The model takes a new AXI4-Lite request at
the half edge at which a response is taken, as the slave does, and the testbench copy adds the ``quarter`` run and the
``reset_soft_quarter`` run, which is ``reset_soft`` followed by the same checks.

Gate change
~~~~~~~~~~~

The release 1.4 netlist loads ``reset_quarter`` through one AO32 cell, where ``q`` is the register's own output,
``p2`` and ``p3`` are ``edge_phase[2]`` and ``edge_phase[3]``, and each true value comes from an inverter on the
register's QN:

=================  ===============================================  ==================================================
register           release 1.4 input                                release 1.5 input
=================  ===============================================  ==================================================
``reset_quarter``  ``d = q & !p2 | p2 & reset``                     ``d = q & !p2 | s & reset``, ``s = p2 | p3 =
                                                                    NAND(!p2, !p3)``
=================  ===============================================  ==================================================

This is the RTL's ``d = load ? reset : q`` with ``load = p2 | reset & p3``, without any assumption on the phase
counter. The select pin of the AO32 moves from the ``p2`` net to a NAND2 of the two QN nets. The stage finds the
registers by name, reads the AO32 and the polarity of each of its inputs from the netlist, and stops if one differs.
It takes the nearest free NAND-function spare within the 20 um derived for release 1.3 whose use leaves no more
registers beyond 20 um of a free spare of its own kind, so that the change takes nothing from the spare coverage. That
is ``spare_c25_nand2_1`` (a NAND2x1), 13.82 um from the AO32. After the change 406 of the partition's 420 spares are
free, and the distance of each kind is that of release 1.4.

Layout change
~~~~~~~~~~~~~

The stage (``eco/quarter_reset/aec_port.tcl``) starts from the routed release 1.4 partition with its parasitics and
changes and routes as the release 1.4 stage does. It touches 5 nets: the QN nets of ``edge_phase[2]`` and
``edge_phase[3]``, which gain the NAND2's inputs, the ``p2`` net, which loses the AO32's pin, the tie net of cluster
25 and the new select net. The partition's sign-off goal allows these 5 rerouted nets.

The new select path is shorter than the ``p2`` path that it replaces, so the register's setup slack grows. The paths
through ``edge_phase[3]``'s QN net, which is rerouted to the spare, lose most. The stage's own timer gives at SS:

==========================================  ================  ================
endpoints                                   release 1.4 (ps)  release 1.5 (ps)
==========================================  ================  ================
``reset_quarter``, setup                    159.5             313.2
``reset_quarter``, hold at FF               107.8             79.4
through ``edge_phase[3]``'s QN, setup       398.6             316.3
through ``edge_phase[2]``'s QN, setup       195.4             187.2
==========================================  ================  ================

The top's own layout is that of release 1.3. Its GDS is merged again with the changed partition, and the top is
signed off again with the partition's new views and sign-off report, as for release 1.4. The partition's frozen table
starts from its release 1.4 layout and keeps the ports, pins, pin order, outline, placement, clock tree and base
layers, and its goals allow no cell added, removed, moved or resized. The top's table is that of release 1.4.

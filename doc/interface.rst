Interface
=========

Alligator-EC is seen through the ports of ``aec_top``: four symbol inputs, four residual inputs, four pairs of code
outputs, the AXI4-Lite register port, clocks, resets and scan. Each of the four ports ``p`` is served by the partition
``u_port<p>`` (module ``aec_port``), whose own pins are listed at the end for integration of the hardened partition.
Every number that a testbench needs is given here once.

Conventions
-----------

Core edges are the rising edges of ``clk_core``, numbered in order. Cycle ``e`` is the interval that starts at edge ``e``.
A register "loads at edge ``e``" when its new value is seen in cycle ``e``. A signal that an input port must present for
edge ``e`` is driven in cycle ``e - 1``.

``div_start`` sampled high at core edge ``k`` starts every divider of the block and of the chip together. The first
common rising edge of ``clk_half`` and ``clk_quarter`` is then core edge ``k + 1``. From there ``clk_half`` rises at
every second core edge and ``clk_quarter`` at every fourth. These are the half edges and quarter edges below. Half edges
and quarter edges always fall on core edges. ``div_start`` is sampled by one flop in the top and one in each partition,
all fed from the ``div_start`` port with no register between them, so the four partitions and the top have one phase.
When ``div_start`` comes again while a divided clock is already high in cycle ``k``, the divider loads high at ``k + 1``
without an edge there, and that clock rises next at ``k + 3`` (``clk_half``) or ``k + 5`` (``clk_quarter``), in the new
phase.

Symbols carry two bits each, in Gray code:

=====  ======
code   level
=====  ======
00     -3
01     -1
11     +1
10     +3
=====  ======

A symbol register that holds zero, as after reset, reads as code 00 (level -3).

Top-level ports
---------------

=================  =====  =====  ===========  ==========  ==========================================================
port               dir    width  clock        edge        use
=================  =====  =====  ===========  ==========  ==========================================================
clk_core           in     1                   south       1.0 GHz core clock from the transmit PLL
scan_clk           in     1                   north       100 MHz shift clock, used when ``scan_mode`` is 1
rst_n              in     1      async        north       datapath reset, low active
axi_rst_n          in     1      async        north       register reset, low active
div_start          in     1      clk_core     north       one-cycle pulse that starts the dividers
scan_mode          in     1      static       north       1 in scan shift and capture
scan_en            in     1      static       north       1 during shift
scan_in            in     18     scan_clk     north       chain inputs: ``4p + i`` for chain ``i`` of port ``p``, 16 and 17 top
scan_out           out    18     scan_clk     north       chain outputs, same numbering
sym_p0 .. sym_p3   in     8      clk_core     north       four symbols per cycle, lane ``i`` in bits ``2i+1:2i``
res_p0 .. res_p3   in     12     clk_half     north       residual sample, two's complement
tx_code_p0 .. p3   out    40     clk_core     south       four transmit DAC codes, lane ``i`` in bits ``10i+9:10i``
ec_code_p0 .. p3   out    32     clk_core     south       four cancellation DAC codes, lane ``i`` in bits ``8i+7:8i``
s_axi_awaddr       in     12     clk_half     north       AXI4-Lite write address (byte address)
s_axi_awvalid      in     1      clk_half     north
s_axi_awready      out    1      clk_half     north
s_axi_wdata        in     32     clk_half     north
s_axi_wstrb        in     4      clk_half     north
s_axi_wvalid       in     1      clk_half     north
s_axi_wready       out    1      clk_half     north
s_axi_bresp        out    2      clk_half     north       00 OKAY, 10 SLVERR
s_axi_bvalid       out    1      clk_half     north
s_axi_bready       in     1      clk_half     north
s_axi_araddr       in     12     clk_half     north
s_axi_arvalid      in     1      clk_half     north
s_axi_arready      out    1      clk_half     north
s_axi_rdata        out    32     clk_half     north
s_axi_rresp        out    2      clk_half     north
s_axi_rvalid       out    1      clk_half     north
s_axi_rready       in     1      clk_half     north
=================  =====  =====  ===========  ==========  ==========================================================

``clk_half`` at the ports is the chip's own copy, divided from ``clk_core`` by the same ``div_start`` pulse. Input and
output delays are 450 ps for symbols, 900 ps for residuals, 500 ps for codes and 800 ps each way for AXI4-Lite, against
their clocks. AXI4-Lite has no ``AWPROT`` or ``ARPROT``.

Symbol and code ports
---------------------

The symbols on ``sym_p<p>`` sampled at core edge ``e`` are ``x[4e + i]`` for lane ``i``, so lane 0 is the oldest. The
codes of these four symbols load into the code registers at edge ``e + 5`` and are seen from cycle ``e + 5``. Both code
buses have a latency of 6 cycles, counted from the cycle in which the symbols are driven to the cycle in which their
codes are seen.

The transmit code of lane ``i`` is the ``TX_LEVEL`` field for the symbol's code. The cancellation code is

    ``ec = sat8((y + 2^(s-1)) >>> s)``,  ``s = 4 + EC_SHIFT``

where ``sat8`` clamps to -127 .. 127 and ``y`` is the replica of symbol ``n = 4e + i``:

    ``y[n] = sum(k=0..15) h[k] x[n-k] + sum(w=0,1) a_w sum(k=0..F-1) v_w[k] x[n - D_w - k]``

``F`` is ``FAR_TAPS`` (12), ``h`` are the near taps, ``v_w`` the taps of far window ``w``, and ``D_w`` its delay in
symbols. The taps are the values that the tap registers hold in cycle ``e``. ``a_w`` is 1 when window ``w``'s span is
valid for cycle ``e`` (see Far windows), else 0. ``y`` is exact in 28 bits. ``TX_LEVEL`` and ``EC_SHIFT`` are taken as
the partition holds them in cycle ``e + 3``. A register write at half edge ``H`` is held by the partition from cycle
``H + 1``, so codes seen from edge ``H + 3`` on use it.

While the port's datapath is in reset every lane of ``tx_code`` is 512, the transmit DAC's mid-scale, and every lane
of ``ec_code`` is 0. After it leaves reset, the codes stay at these values until the codes of the first symbols sampled
out of reset appear five edges later.

Residual port and adaptation
----------------------------

The partition samples ``res_p<p>`` at every half edge. Adaptation uses only the samples taken at quarter edges. The
sample ``r`` taken at quarter edge ``E`` updates the taps at quarter edge ``E + 4``. Its sign is

    ``g = +1`` if ``r > DEAD_ZONE``, ``-1`` if ``r < -DEAD_ZONE``, else ``0``

with ``DEAD_ZONE`` as held by the partition in cycle ``E``. The sample is aligned with symbol ``m = 4E - d``, with
``d = LMS_DELAY + 1`` (1 to 128 symbols). The regressor of ``m`` is what the product selects used for symbol ``m``:
near tap ``k`` sees ``x[m - k]`` and tap ``k`` of window ``w`` sees the span symbol of ``m``, together with that span's
valid bit. Each tap of an updated group becomes

    ``t = sat20(t + g * x * 2^MU_SHIFT)``

where ``x`` is the tap's regressor level and ``sat20`` clamps to -2^19 .. 2^19 - 1. A group is updated at quarter edge
``Q`` when its ``ADAPT`` bit is set and, for a far group, ``FAR_EN`` of its window is set and the regressor's span was
valid. ``ADAPT``, ``FAR_EN`` and ``MU_SHIFT`` written at half edge ``H`` apply from the first quarter edge at or after
``H + 4``. ``LMS_DELAY`` may be changed only while every ``ADAPT`` bit is 0, and ``ADAPT`` must then stay 0 for 36 core cycles,
because the snapshots already in the regressor delay line were taken with the old alignment. Updates made earlier use an
unspecified mix of old and new alignment.

A residual sample that changes the taps first changes a code 10 cycles after the cycle in which it was driven: taps
update at ``E + 4``, and the codes of the symbols sampled at ``E + 4`` appear at ``E + 9``. A sample taken at a half
edge that is not a quarter edge changes nothing. A sample taken at or before ``N``, the first edge of normal running
after a datapath reset (Resets), is not used.

After a port's datapath reset the taps are 0, the sign register is 0 (no update), and the regressor registers hold zeros,
which read as code 00 with invalid spans.

Far windows and history
-----------------------

Each far window reads its own copy of the port's symbol history, held in two 64-word banks of 64 bits. Symbols are
numbered here from the top's history reset: symbol 0 is lane 0 of the first core edge at which the top's datapath is
out of reset (edge ``c = 0``). Word ``w`` holds symbols ``32w`` to ``32w + 31``, symbol ``32w + j`` in bits
``2j+1:2j``. It is written to the even bank (``w`` even) or odd bank (``w`` odd) of both windows at address
``floor(w/2) mod 64``, at core edge ``8w + 9``.

The span of window ``w`` in cycle ``c`` holds symbols ``s`` to ``s + F + 2`` with ``s = 4c - D - F + 1``. It is valid
(``a_w = 1``) when ``FAR_EN`` of the window was set and ``s >= 0``, both as seen by the top four cycles earlier, in
cycle ``c - 4``, and ``c`` is not ``N``, the first cycle after a datapath reset of the port (Resets). ``D_w`` and
``FAR_EN`` written at half edge ``H`` therefore apply to the spans of cycles ``H + 5`` and later, with no gap: a changed
delay or a newly enabled window reads the bank at once. A window that is disabled contributes zero from cycle ``H + 5``
on.

The delay range follows from the read timing. A pair of words is read at core edge ``c - 2`` for the first cycle ``c``
that needs it, and the second word of the pair must have been written at least one edge earlier, which gives
``D >= 78 - F``. The oldest word must be read before its slot is written again, 128 words later, which gives
``D + F <= 4109``. With ``F = 12`` the range is 66 to 4095 symbols (0.017 to 1.024 us), so the 12-bit field sets
the ceiling. A delay write outside the range is
answered with SLVERR and the old delay is kept. A read and a write of one bank address on one edge cannot occur inside
the range; the bank model asserts against it.

Register map
------------

Addresses are byte addresses on the AXI4-Lite port. The block of port ``p`` starts at ``0x200 + 0x200 p``
(``0x200``, ``0x400``, ``0x600``, ``0x800``).

==============  ===========  ======  ==================================================================  ============
address         name         access  fields                                                              reset
==============  ===========  ======  ==================================================================  ============
0x000           ID           R       31:0 identification, ``0x41454301``                                 0x41454301
0x004           SOFT_RESET   RW      3:0 soft reset of port 0 to 3                                       0
0x008           STATUS       R       3:0 ``port_ready`` of port 0 to 3                                   (live)
base + 0x000    CTRL         RW      1:0 FAR_EN (window 0, 1); 6:4 ADAPT (near, far 0, far 1)            0
base + 0x004    FAR0_DELAY   RW      11:0 delay of far window 0 in symbols                               1024
base + 0x008    FAR1_DELAY   RW      11:0 delay of far window 1 in symbols                               1024
base + 0x00C    LMS          RW      3:0 MU_SHIFT; 14:8 LMS_DELAY; 26:16 DEAD_ZONE                       MU_SHIFT 4
base + 0x010    EC_SCALE     RW      3:0 EC_SHIFT                                                        0
base + 0x014    TX_LEVEL_L   RW      9:0 code of level -3 (symbol 00); 25:16 code of level -1 (01)       128, 384
base + 0x018    TX_LEVEL_H   RW      9:0 code of level +1 (symbol 11); 25:16 code of level +3 (10)       640, 896
base + 0x01C    SAVE_CTRL    W       the word's value: 1 save, 2 restore, 4 clear PARITY_ERROR, any      -
                                        other value refused (reads as 0)
base + 0x020    SAVE_STATUS  R       0 BUSY; 1 SAVE_VALID; 2 PARITY_ERROR                                0
base + 0x100    TAP k        RW      19:0 tap ``k`` (0 to 15 near, 16 to 27 far 0, 28 to 39 far 1)       0
==============  ===========  ======  ==================================================================  ============

Unlisted bits read as 0 and are ignored on write, except in SAVE_CTRL, whose whole word is compared. A tap reads
sign-extended to 32 bits. An address that is not a multiple of 4 is outside the map.

AXI4-Lite behaviour
-------------------

The slave serves one transaction at a time. When it is idle and samples ``AWVALID`` and ``WVALID`` both high at a half
edge, it raises ``AWREADY`` and ``WREADY`` together for the next half cycle. The half edge at which they are taken is
the handshake edge ``H``. Otherwise, when idle and ``ARVALID`` is high, it raises ``ARREADY`` for the next half cycle,
with the handshake at ``H``. A write and a read presented together are served write first. A register write takes effect
at ``H``. The response (``BVALID`` or ``RVALID``) rises at ``H`` for every access that does not wait for a port, and is
held until taken. The slave is idle again from the half edge at which the response is taken, and a request sampled at
that half edge is served at once.

Outcomes, each answered with SLVERR and with no change made:

- an address outside the map, a write to ID or STATUS or SAVE_STATUS, or a write whose ``WSTRB`` is not ``1111``;
- a FAR0_DELAY or FAR1_DELAY value below 66 (``78 - F``) or above ``4109 - F`` where that is below 4095;
- a tap index of ``TAPS`` (40) or more;
- a tap access or a save or restore while the port is not ready or its save or restore is busy;
- a SAVE_CTRL value other than 1, 2 or 4, and a restore while SAVE_VALID is 0.

Status that the slave tests at ``H`` (``port_ready``, BUSY, SAVE_VALID) is taken as it stood after core edge ``H - 2``.
STATUS and SAVE_STATUS reads return the same view. While the slave's reset is asserted it raises no ready or valid
signal.

Tap access
----------

An accepted tap write whose handshake is at ``H`` is applied at the first quarter edge ``Q`` at or after ``H + 3``. It
replaces the update that the LMS would have made to that tap at ``Q``. An accepted tap read returns the value that the
tap holds after ``Q``. The response rises at core edge ``Q + 4``. If the port's ``port_ready`` falls before it answers,
the access is answered with SLVERR, and a write may or may not have been applied. A tap write is applied whatever the
group's ``ADAPT`` and ``FAR_EN`` bits, since the group's clock gate opens for it.

Save and restore
----------------

Each port's tap store holds ``TAPS`` (40) words of 21 bits in its 64-word macro: the tap's 20 bits and an even parity bit (the 21 bits XOR to 0). A save
or restore is started by a SAVE_CTRL write with handshake ``H``, and BUSY is set from core edge ``H + 1``.

A save clears SAVE_VALID at ``H + 1`` and reads the taps in order through the port, one per quarter cycle: tap ``k`` is
read at quarter edge ``Q0 + 4k``, where ``Q0`` is the first quarter edge at or after ``H + 3``, and its value after that
edge is stored. Adaptation goes on during a save, so the stored set is not taken at one instant; adaptation should be off
when a consistent set is wanted. SAVE_VALID is set and BUSY cleared at core edge ``Q0 + 4(TAPS - 1) + 3``.

A restore first reads all ``TAPS`` words and checks their parity, without writing a tap. If any word fails, PARITY_ERROR is set
and BUSY cleared at core edge ``H + TAPS + 3``, and no tap is written. Otherwise it writes the taps in order, tap ``k``
at quarter edge ``Q0 + 8k``, where ``Q0`` is the first quarter edge at or after ``H + TAPS + 7``, each write replacing
that tap's LMS update as for a tap write. BUSY is cleared at core edge ``Q0 + 8(TAPS - 1) + 2``.

When ``port_ready`` falls during a save or restore, the operation stops. BUSY is cleared at the core edge after
``port_ready`` falls, or at ``B + 3`` under ``rst_n``, which resets the save logic. The remaining taps are neither read
nor written. A save completes only if ``port_ready`` is still high in the cycle before its end edge. A stopped save
leaves SAVE_VALID at 0. SAVE_VALID is also cleared by ``rst_n``, but not by the port's soft reset. PARITY_ERROR is
sticky until a SAVE_CTRL write of 4 or ``rst_n``. BUSY, SAVE_VALID and PARITY_ERROR belong to the datapath side and are
not changed by ``axi_rst_n``.

Resets
------

Every reset is applied and released through synchronizers built from ordinary flops, so it changes only at clock edges.

``rst_n`` resets the datapath of all four partitions and the top's history, address and save logic. If ``B`` is the
first core edge that samples it low, every datapath register is cleared at ``B + 3``. If ``A`` is the first core edge
that samples it high again, the datapath runs normally from edge ``A + 3``, which is history edge ``c = 0``. The
register values are kept.

The soft reset bit of port ``p``, written to 1 at half edge ``H``, clears that partition's datapath at ``H + 3``.
Written back to 0 at half edge ``H'``, it lets the datapath run normally from edge ``H' + 3``. The dividers, the top's
history of that port and its SAVE_VALID keep running and keep their values.

For either reset, ``C`` is the edge at which a partition's datapath is cleared (``B + 3`` or ``H + 3``) and ``N`` the
first edge of normal running after it (``A + 3`` or ``H' + 3``). ``port_ready`` falls at ``C``. The taps are cleared at
every quarter edge from ``C + 1`` to ``N + 1`` and are released at ``Qr``, the first quarter edge at or after ``N + 2``,
and ``port_ready`` rises at ``Qr + 1``. Two writes to SOFT_RESET are at least four core cycles apart (AXI4-Lite
behaviour) and an ``rst_n`` pulse lasts at least 8, so ``N`` is at least ``C + 4``, a quarter edge lies between
``C + 1`` and ``N``, and the taps are 0 in cycle ``N``.

``axi_rst_n`` resets the AXI4-Lite slave and every register field to its reset value, with the same three-edge timing
counted in half edges. It must stay low for at least three ``clk_half`` cycles. The partitions then run with the reset
configuration (windows off, adaptation off, soft resets off). The taps, the history and any save or restore in progress
are not affected. A transaction in progress is dropped without a response, and a tap write already passed to the port
may still be applied. The reset sets ``LMS_DELAY`` to 0 at once, while ``ADAPT`` turns off only at a later quarter edge,
so the updates made in between use an unspecified mix of old and new alignment.

Every ``rst_n`` pulse must be at least 8 core cycles long, and at power-up it must last at least 8 core cycles after
``div_start`` has been sampled, so that every synchronizer sees it and every transfer register of the divided domains
loads it. ``div_start`` is issued again only while ``rst_n`` is asserted.

Scan
----

In ``shift`` mode (``scan_mode`` and ``scan_en`` at 1) ``scan_clk`` clocks every flop through the top's entry mux and the
partitions' bypass muxes. Each partition has four chains and the top two. Chains invert, since the scan flops have only
an inverted output. The synchronizers' outputs are held inactive while ``scan_mode`` is 1.

Partition pins (``aec_port``)
-----------------------------

================  =====  =====  ==========  ========================================================================
pin               dir    width  edge        use
================  =====  =====  ==========  ========================================================================
clk_core          in     1      north       core clock from the top's tree (``scan_clk`` in shift mode)
rst_n             in     1      north       datapath reset, low active, from the top's port
div_start         in     1      north       from the top's port, unregistered
scan_mode         in     1      north
scan_en           in     1      north
scan_in           in     4      north       chain inputs
scan_out          out    4      north       chain outputs
hist1_even        in     64     north       bank read data of window 1, even words
hist1_odd         in     64     north       bank read data of window 1, odd words
hist1_ctl         in     8      north       window 1 control, below
hist0_even        in     64     north       bank read data of window 0, even words
hist0_odd         in     64     north
hist0_ctl         in     8      north
sym               in     8      north       symbols
res               in     12     north       residual, captured on the partition's ``clk_half``
cfg_soft_reset    in     1      north       register fields, from the top's ``clk_half`` registers
cfg_far_en        in     2      north
cfg_adapt         in     3      north
cfg_mu_shift      in     4      north
cfg_lms_delay     in     7      north
cfg_dead_zone     in     11     north
cfg_ec_shift      in     4      north
cfg_tx_level      in     40     north       9:0 code 00, 19:10 code 01, 29:20 code 11, 39:30 code 10
tap_req           in     1      north       one-cycle request
tap_write         in     1      north
tap_addr          in     6      north
tap_wdata         in     20     north
tap_ack           out    1      north       one-cycle answer
tap_rdata         out    20     north
port_ready        out    1      north
tx_code           out    40     south
ec_code           out    32     south
================  =====  =====  ==========  ========================================================================

All pins but ``res`` and the clock, reset and test pins are timed on ``clk_core``. The partition captures every
``cfg_*`` pin at each core edge.

History control, per window (``hist<w>_ctl``), for the span of cycle ``c``:

======  =========  =============  ==================================================================================
bits    name       cycle          meaning
======  =========  =============  ==================================================================================
0       load       ``c - 2``      the pair register loads the bank data at edge ``c - 1``
1       bank_sel   ``c - 2``      0: word ``W`` is in the even bank and ``W + 1`` in the odd; 1: the reverse
2       valid      ``c - 2``      the span loaded at edge ``c`` is valid
7:3     offset     ``c - 1``      position of span symbol 0 in the 64-symbol pair (``s mod 32``)
======  =========  =============  ==================================================================================

The bank read address is presented in cycle ``c - 3`` and the bank data arrive in cycle ``c - 2``. ``valid`` is sent in
every cycle, ``load`` only when the pair changes.

Tap port: ``tap_req`` is high for one cycle ``t`` with ``tap_write``, ``tap_addr`` and ``tap_wdata``. The partition
applies it at the first quarter edge ``Q`` at or after ``t + 2`` and raises ``tap_ack`` for cycle ``Q + 1``, with
``tap_rdata`` holding the tap's value after ``Q``. The top sends no new request before the answer. A request is dropped
without an answer when the datapath reset clears it.

Integration
===========

Alligator-EC is delivered as the hard block ``aec_top``, which contains four placed copies of the partition
``aec_port``. The chip connects it to the transmit PLL, the PCS, the receive DSP, the DACs, an AXI4-Lite master, the
reset controller and the scan controller. Its ports and their timing are defined in Interface, Top-level ports. This
note gives what the chip must do around them.

Clocks
------

``clk_core`` enters at the middle of the south edge, between ``u_port1`` and ``u_port2``. The block's insertion delays
are measured from this pin, and the chip balances the AFE and the receive DSP to the limits of the specification
(Specification, Limits). ``scan_clk`` enters on the north edge and reaches the flops only while ``scan_mode`` is 1.
``scan_mode`` and ``scan_en`` are static during functional operation.

The chip divides ``clk_core`` for its own ``clk_half`` logic (the receive DSP for the residuals and the AXI4-Lite
master) with the same ``div_start`` pulse as the block. The residual and AXI4-Lite ports are then timed against a
``clk_half`` of the same phase on both sides of the boundary, with the delays of Interface, Top-level ports. A chip
divider that starts on a different core edge would sample these ports one core cycle off.

``div_start``
-------------

``div_start`` is a one-cycle pulse, driven from a ``clk_core`` register. It reaches the capture flops of the top and of
the four partitions without a register in the top, so most of the cycle is spent inside the block. The pulse must
reach the pin no later than 250 ps after the mean clock arrival at the block's registers, and it may change no earlier
than that arrival. The budget is meant for a launch from the chip's clock controller beside the clock entry. The chip
issues the pulse once ``clk_core`` is stable and before ``rst_n`` is released, and issues it again only while ``rst_n``
is asserted. The first common edge of the divided clocks follows as given in Interface, Conventions.

Reset sequence
--------------

All resets act through synchronizers, so the clocks must run while a reset is asserted. The phase counter that times the
reset transfers into the divided domains is loaded by ``div_start``, so resets are released only after it.

=====  ==========================================================================================================
step   action
=====  ==========================================================================================================
1      Start ``clk_core``, with ``rst_n`` and ``axi_rst_n`` low and ``scan_mode`` and ``scan_en`` at 0.
2      Issue ``div_start`` for one core cycle.
3      Keep both resets low after the edge that samples ``div_start`` for the time given in Interface, Resets, then
       release them in either order.
4      Read STATUS until the ``port_ready`` bit of each port in use is set.
5      Write the port registers (delays, scale, levels), then ``FAR_EN``, then ``ADAPT``.
=====  ==========================================================================================================

In operation each reset may be applied alone (Interface, Resets). ``rst_n`` clears the datapath, the history and
SAVE_VALID. ``axi_rst_n`` returns the registers to their reset values, which turns the far windows and adaptation off,
but leaves the taps and the history running. The soft reset of one port clears that partition only. A saved tap set
survives a soft reset and ``axi_rst_n``, but not ``rst_n``, so a fast wake by restore must use the soft reset.

AXI4-Lite
---------

The register port is AXI4-Lite on the chip's ``clk_half``. It has no ``AWPROT`` or ``ARPROT``, and the master's
protection outputs are left unconnected. The slave serves one transaction at a time and takes a write before a read
presented together. A tap access is answered only when the port has applied it, a few core cycles after the next quarter
edge, so the master must not time it out earlier. The register map and every SLVERR outcome are given in Interface,
Register map, and Interface, AXI4-Lite behaviour.

Software must keep to these rules:

- Write whole words only, with all ``WSTRB`` bits set.
- Make a tap access, save or restore only while the port's STATUS bit is set and its BUSY bit is clear.
- Keep far-window delays within the range of Interface, Far windows and history.
- Change ``LMS_DELAY`` only while the port's ``ADAPT`` bits are 0, and keep them at 0 afterwards for the time given in
  Interface, Residual port and adaptation.
- Turn adaptation off before a save when a consistent set is wanted.
- Restore only while SAVE_VALID is set, and clear PARITY_ERROR with a SAVE_CTRL write of 4 after a failed restore.

Scan
----

The block is full scan with 18 chains, four per partition and two in the top, numbered as in Interface, Top-level ports.
Shift is timed at 100 MHz on ``scan_clk`` with ``scan_mode`` and ``scan_en`` at 1. Each chain inverts at every flop,
because the scan flops have only an inverted output, and the pattern generator must read the chain order from the
delivered netlist. While ``scan_mode`` is 1 the reset synchronizers are held inactive, so ``rst_n`` and ``axi_rst_n``
have no effect. Shifting leaves the dividers and the phase counters in an arbitrary state, so the chip repeats the reset
sequence from step 1 before functional use.

Power
-----

The chip feeds the block at points on the top's M7 straps, over the whole die. The static drop allowed inside the block
(Specification, Power) is counted from these points, so the chip's own grid up to them is budgeted separately. The
history banks and tap stores are taken as 3 mW and 1 mW each, 52 mW in all. These are assumptions, and the power of the
logic comes from the activity of the sustained workload run.

Hand-off views
--------------

The Makefile builds these views from a clean checkout:

==============  ====================================  =================================================================
view            level                                 notes
==============  ====================================  =================================================================
GDS             ``aec_top``                           top layout merged with the placed partitions
LEF             ``aec_top``, ``aec_port``             abstracts with pins, blockages and the M7 or M6 supply pins
Liberty         ``aec_top``, ``aec_port``             one file per corner (SS and FF), written from constraints
                                                      without ``set_driving_cell``
netlist         ``aec_top``, ``aec_port``             Verilog, with scan stitched
SPEF            ``aec_top``, ``aec_port``             extracted parasitics per corner
SDC             ``aec_top``, ``aec_port``             one set per mode (func, shift)
==============  ====================================  =================================================================

The SRAM macros have typical-only timing views, so every arc through a history bank or tap store in these views is an
estimate with a 10% derate (Specification, SRAM views).

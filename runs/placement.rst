Placement of both levels
========================

Partition (run p1)
------------------

The partition was placed on its 125.9 x 84.0 um floorplan after the scan flop swap, with the functional constraints,
5% derates and the setup uncertainty, on ideal clocks (commit 38e2a4f, a clean checkout)::

    tns max 0.000
    wns max 0.000
    worst slack max 20.549
    M3   501988   130316   25.96%   0 /  0 /  0
    M5   365752    89369   24.43%   0 /  0 /  0

The worst path runs from a stage-3 partial sum to the final adder's register of one lane, 921 ps of arrival. The
tap-to-product path from the ``clk_quarter`` tap registers into the stage-2 rows meets 1 ns. Global routing has no
overflow on M3 and M5, so the carry-save rows keep the wires that leave the product band within the tracks (review R9).
The placed netlist was proved equal to the RTL with the scan enable held low (``Verdict: EQUIVALENT``). The floorplan
and scan check passed on the placed partition and failed on the bad placement kept in ``tests/cases``.

Top (runs t1 and t2)
--------------------

The top was placed on the partition's abstract and slow-corner timing view, written from the placed partition.

========================================================  ===========  ===========  ======================================
change                                                    WNS (ps)     TNS (ps)     worst path
========================================================  ===========  ===========  ======================================
t1, commit 38e2a4f                                        -287.9       -806.8       ``u_port2/tap_rdata`` through the
                                                                                    parity tree into the store data
slew repair after placement (trial, not kept alone)       -659.5       -884.9       the same path, longer wires
parity formed after the saver's register (5a0a2ea)        -471.0       -5,119.0     ``div_start`` to ``u_port3``
t2, ``div_start`` budget 250 ps (d441892)                 -164.8       -412.8       ``u_port3/tap_ack`` into port 3's
                                                                                    saver
========================================================  ===========  ===========  ======================================

In t1 a full adder of the parity tree drove 21.6 fF at 771 ps slew between the partition's tap pins and the saver, so
the parity bit is now formed from a register in front of the store, which leaves the save schedule as it was. The
start pulse then missed by 471 ps: at the symbols' 450 ps input delay there is not enough of the cycle left to reach
five capture flops across a 550 um die. The chip's clock controller launches the pulse beside the clock entry, so
250 ps of input delay is given to the outside (Integration, Clocks).

The remaining miss in t2 comes from port 3's tap saver: its cells are spread over the region beside its banks and the
acknowledge from the partition's tap pins crosses it on long buffered wires (five buffers of about 22 fF each). The
next step is a tighter region for each saver next to its partition's tap pins and a register on the tap port's inputs
at the top, which moves the save and restore schedule by one cycle and needs the interface and the testbench updated
with it. A second path, from port 3's saver to the AXI read data register on ``clk_half``, misses by 52 ps over the
1 ns that the crossing rule leaves it.

Not judged here: hold, which waits for the clock tree; the top's scan chains, which are not stitched.

In the CI run at commit 1db4d8e (run t3) the same flow placed the top with a worst slack of -523.0 ps, on the path
from the AXI registers' command data (``clk_half``) to port 3's tap write data register (``clk_core``), across most
of the 550 um die. The placement of the top's own logic varies a great deal from one netlist to the next; the regions
and the registers at the tap port named above are the fix, and the top's clock tree and routing come after them.

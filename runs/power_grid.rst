Top power grid
==============

The top's static drop was judged with the chip's feed points assumed on its M7 straps, 26 a rail, and missed badly
(17.2% signed off in so2, 4.0% with the third grid in r3). Those points were neither the chip's bumps nor the block's
hand-off model. The top's grid already makes its M7 straps block pins, and the chip's grid lands on every one of them,
so the assumed points were removed from ``signoff/aec_top.toml`` and the sign-off now feeds each rail over its M7 pins.

Grids were then compared on routed databases. The sign-off's ``power`` check runs the workload on extracted wires, so on
a placed database ``--only ir,grid,power`` stopped with::

    error run: extraction found no routed net; see build/ir/parasitics/SS.log

Each variant was therefore taken through the whole back end (about four minutes at four threads) from commit dd36d10
with only the mesh changed, and judged with ``signoff run signoff/aec_top.toml --only ir,grid,power`` on its own
``--out``. The drop is given per rail in percent of 0.7 V, from the sign-off's solved voltages. Insertion is the
flow's figure to ``clk_core`` and ``clk_half`` flops at SS.

=========================================  ========  ==========  =========  ==========  ===============  =======
grid                                       VDD       VSS         worst      partition   insertion (ps)   SLVT
                                                                 bank       pins
=========================================  ========  ==========  =========  ==========  ===============  =======
earlier grid, M5 at 2.16 um over banks     5.36%     5.54%       5.54%      1.41%       505 / 531        13.4%
earlier grid, M5 at 0.384 um over banks    4.37%     4.57%       4.57%      1.32%       521 / 554        13.1%
mesh at 2.16 um (third grid)               1.43%     1.34%       0.22%      0.20%       531 / 567        15.4%
mesh at 4.32 um                            1.13%     1.38%       0.33%      0.29%       512 / 564        14.7%
mesh at 6.48 um                            1.21%     1.49%       0.54%      0.44%       508 / 535        14.2%
mesh at 8.64 um                            1.27%     1.53%       0.71%      0.32%       509 / 523        14.2%
mesh at 10.8 um                            1.34%     1.73%       1.41%      0.61%       508 / 552        13.9%
=========================================  ========  ==========  =========  ==========  ===============  =======

The earlier grid's first row is the routed layout of the last whole run with the pins as the feed. At the tap stores
the current crosses the M5 over the macro and then runs along one 0.288 um M6 strap for up to 10 um to the nearest M7
strap of its rail. With 4 mA that is about 18 mV in each part, which matches the 38.8 mV solved. With the mesh the
logic cells set the worst rail, at about 1.4%, through their rails and the M5 straps at 10.8 um, and the banks follow
the pitch.

The mesh at 8.64 um is the widest that stays 20% under the top's 2% at the worst rail. It uses 13% of the M6 and M7
tracks, against 50% for the third grid. The insertion figures move by about 20 ps between runs with no trend in the
pitch, so they decided nothing here.

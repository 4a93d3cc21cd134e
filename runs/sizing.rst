Sizing from the first synthesis
===============================

The partition was synthesized at the SS corner with LVT ahead of SLVT and the clock of 1000 ps. Run s1 took the RTL of
commit 4b05917 with ``FAR_TAPS`` set back to 16, in a direct call of synthesis without the flow's setting that keeps
every register. Run s2 is the flow's synthesis at commit 38e2a4f, which keeps them.

=============  ==========  =========  ===========  =========================================
``FAR_TAPS``   cells       registers  area (um2)   four partitions and the top's own logic
=============  ==========  =========  ===========  =========================================
16             44,075      4,834      5,447.1      about 183,000
12             38,164      4,394      5,498.4      about 159,000
=============  ==========  =========  ===========  =========================================

The plan counted 25,000 cells a partition. The product selects and carry-save rows take most of the difference:
4 lanes of 40 to 48 products of 22 bits, each bit an and-or select and an exclusive-or, and the full adders of the
rows, which the kit gives only with inverted outputs. ``FAR_TAPS`` is set to 12, the smallest accepted value, which is
nearest the planned 110,000 cells in all. With the product selects written as a multiplexer the same direct call gave
46,246 cells at 16, and the flow's synthesis 48,515; the one-hot and-or form used since saves about 2,200.

Partition outline
-----------------

=====================================  ==============
quantity                               value
=====================================  ==============
synthesized cell area                  5,498.4 um2
scan flop swap, 4,394 flops            320.3 um2
taps and end caps, 1,216 cells         35.5 um2
placed cells                           5,854.2 um2
core at 58%                            10,093 um2
die, width 1.5 times height            125.928 x 83.970 um
core                                   123.768 x 81.810 um
utilization at the floorplan           57.8%
utilization after global placement     59.8%
=====================================  ==============

Synthesis reported ``the clock of 1000 ps is met with 4 ps to spare, by an estimate of the layout``. SLVT was 6.9% of
the partition's cells.

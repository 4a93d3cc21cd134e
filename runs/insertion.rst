Insertion and skew
==================

Clock arrival from the clk_core port of aec_top, late, in ps. Skew is the spread of the late arrivals. Limits are 590 ps to
clk_core flops and 700 ps to divided-clock flops, with 80 ps of skew within a partition. Left out are 13 divider flops at the clock pin and 34 lockup latches.

=======  ===========  =====  =======  ======  =======  =======  ======  =======  =====
group    clock        sinks  mean SS  max SS  skew SS  mean FF  max FF  skew FF  limit
=======  ===========  =====  =======  ======  =======  =======  ======  =======  =====
sram     clk_core     20     516.4    549.8   45.8     303.4    334.1   39.1     590
top      clk_core     1434   514.9    543.4   38.4     302.7    330.2   34.3     590
top      clk_half     475    568.3    573.1   13.3     321.5    324.9   8.8      700
u_port0  clk_core     2697   533.9    537.3   7.4      324.4    327.9   7.0      590
u_port0  clk_half     13     531.3    531.7   0.9      314.2    314.7   0.9      700
u_port0  clk_quarter  1681   538.4    541.0   6.1      318.2    323.5   7.5      700
u_port1  clk_core     2697   535.3    538.7   7.4      325.7    329.2   7.0      590
u_port1  clk_half     13     532.8    533.2   0.9      315.5    316.0   0.9      700
u_port1  clk_quarter  1681   539.8    542.4   6.1      319.5    324.8   7.5      700
u_port2  clk_core     2697   534.1    537.5   7.4      324.8    328.3   7.0      590
u_port2  clk_half     13     531.6    532.0   0.9      314.6    315.0   0.9      700
u_port2  clk_quarter  1681   538.6    541.3   6.1      318.6    323.9   7.5      700
u_port3  clk_core     2697   536.5    539.8   7.4      327.1    330.6   7.0      590
u_port3  clk_half     13     533.9    534.3   0.9      316.9    317.3   0.9      700
u_port3  clk_quarter  1681   540.9    543.6   6.1      320.9    326.2   7.5      700
=======  ===========  =====  =======  ======  =======  =======  ======  =======  =====

Skew between flops that exchange data, on the worst path into each endpoint, against 100 ps:

=======================  ========  ============  ========  ============
launch to capture        paths SS  skew SS (ps)  paths FF  skew FF (ps)
=======================  ========  ============  ========  ============
clk_core to clk_half     1042      55.9          1042      23.6
clk_core to clk_quarter  13448     9.6           13448     11.2
clk_half to clk_core     1200      65.4          1200      28.1
clk_half to clk_quarter  0         0.0           0         0.0
clk_quarter to clk_core  5768      8.9           5768      10.7
clk_quarter to clk_half  0         0.0           0         0.0
top to u_port0           748       40.6          748       30.4
u_port0 to top           124       26.8          124       25.8
top to u_port1           748       36.8          748       30.3
u_port1 to top           124       17.0          124       22.9
top to u_port2           748       41.5          748       28.4
u_port2 to top           124       25.8          124       28.3
top to u_port3           748       39.2          748       31.0
u_port3 to top           124       27.9          124       28.1
=======================  ========  ============  ========  ============

The table was written by ``scripts/insertion.tcl`` (``make insertion-report``) on the routed top of run r2 with the routed partitions read by path.

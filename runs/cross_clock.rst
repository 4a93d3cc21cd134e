Cross-clock paths
=================

Paths among the functional clocks of aec_top flat in the func mode. Every pair is timed, and no clock group
or false path lies between the clocks. Endpoints are counted on the worst path into each, ports included.

===========  ===========  =========  =============  ============  =============  ============
launch       capture      endpoints  setup SS (ps)  hold SS (ps)  setup FF (ps)  hold FF (ps)
===========  ===========  =========  =============  ============  =============  ============
clk_core     clk_core     24760      0.0            29.6          -4.7           -216.6
clk_core     clk_half     526        168.4          24.0          508.0          14.6
clk_core     clk_quarter  6744       -13.8          50.4          292.8          -205.1
clk_half     clk_core     601        37.3           138.4         -21.1          57.2
clk_half     clk_half     1089       131.7          29.1          594.2          8.2
clk_half     clk_quarter  4          746.6          993.9         822.8          976.4
clk_quarter  clk_core     2896       78.7           109.4         -13.2          46.0
clk_quarter  clk_half     0          none           none          none           none
clk_quarter  clk_quarter  13444      1716.6         29.9          1793.1         9.8
===========  ===========  =========  =============  ============  =============  ============

The timer holds these exceptions, none of them between clocks:

- ``set_multicycle_path -hold -end -from [get_ports res_p*] -to [get_pins u_port*/res] 1`` (48 bits)
- ``set_multicycle_path -setup -from [get_ports res_p*] -to [get_pins u_port*/res] 2`` (48 bits)
- ``set_max_delay -ignore_clock_latency -from [list [get_ports {axi_rst_n}] [get_ports {rst_n}]] 1000.0000``
- ``set_false_path -hold -from [list [get_ports {axi_rst_n}] [get_ports {rst_n}]]``

The table was written by ``scripts/cross_clock.tcl`` (``make cross-clock-report``) on the routed top of run r2 with the
routed partitions read by path. The negative figures lie on paths from and to the top's ports: in the flat session the
input and output delays take their reference from a register inside a partition (see ``flat_timing.rst``). Register
paths meet at both corners.

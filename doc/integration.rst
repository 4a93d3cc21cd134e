Integration
===========

Alligator-EC is delivered as the hard block ``aec_top``, which contains four placed copies of the partition
``aec_port``. The chip connects it to the transmit PLL, the PCS, the receive DSP, the transmit and cancellation DACs, an
AXI4-Lite master, the reset controller and the scan controller. Ports, registers and their cycle behaviour are defined
in Interface, and the limits in Specification.

This is release 1.4. Its ports, pins, outline and constraints are those of release 1.1, whose cancellation codes
``ec_code_p*`` range over -127 .. 127, where release 1.0 also gave -128. In release 1.4 the transmit codes
``tx_code_p*`` are 512, the DAC's mid-scale, on every lane while a port's datapath is in reset and until its first
codes appear, where releases 1.0 to 1.3 gave 0 (Interface, Symbol and code ports). Release 1.2 changed the flavour of cells
in both levels to lower leakage, so both levels hold RVT cells of the kit besides LVT and SLVT ones, and the chip's GDS
merge, LVS and timing must read the kit's RVT layouts and views as well. Release 1.3 adds spare cells in clusters to
both levels, with their inputs tied low and their outputs open, for a later change of the metal and via masks alone.
Every cell and wire of release 1.2 is kept, and every view is written again from the layouts with spares. Release 1.4
is such a change: it connects 13 of the partition's spares by metal, and every cell of release 1.3 stays in its place.

The SRAM macros have timing views at the typical corner only. Their timing at SS and FF is that view with a 10% derate,
and their power is the specification's assumption. Each figure here that rests on a history bank or a tap store (the
SRAM clock pins, the paths through the macros, the static drop) is therefore an estimate.

Spare cells
-----------

Each level's spare map in the hand-off (``aec_port.spare_map.rst``, ``aec_top.spare_map.rst``) lists its clusters with
their places and cells, the spares in use, and for each kind of spare the largest distance from a register to a free
one. Spare instances are named ``spare_c<cluster>_<cell>`` and their tie nets ``spare_c<cluster>_low<part>``. The
partition holds 35 clusters of 12 spares and the top's own area 32 clusters of 7 (Specification, Release 1.3). Release
1.4 uses 13 spares of the partition's clusters 20, 23 and 06 (Specification, Release 1.4). Every register is within 20
um of a free spare gate of each kind but two exceptions, which the maps show: at the top, one register is 21.74 um from
the nearest XOR2, and in the partition, after release 1.4, 33 registers are up to 24.38 um from a free AOI22 and 46 up
to 24.27 um from a free OAI21. The spare flops are off the clock tree and out of the scan chains, so a timer can report
them as unclocked registers with constant inputs. The free spares are do-not-touch in the project's databases, and a
chip flow that repairs or resizes cells must keep them as they are.

Clock entry
-----------

``clk_core`` enters on M5 at the middle of the south edge, between ``u_port1`` and ``u_port2``, and an H-tree carries it
to the four partitions. The top's AXI4-Lite registers run on the top's ``clk_half``, divided beside the entry.
``scan_clk`` enters on the north edge and reaches the flops through the entry mux only while ``scan_mode`` is 1.
``scan_mode`` and ``scan_en`` are held at 0 in functional operation.

The table gives the late clock arrival from the ``clk_core`` port, in ps, as measured by the report Insertion and skew
of run rp2 on the routed layout of run r4, with the partitions read flat. The limits are those of Specification, Clock
tree.

=============  ===========  =====  ======  =======  ======  ======  =======  ======  =====
sinks          clock        count  min SS  mean SS  max SS  min FF  mean FF  max FF  limit
=============  ===========  =====  ======  =======  ======  ======  =======  ======  =====
top flops      clk_core     1434   507.7   522.7    540.5   296.9   306.5    326.3   590
top flops      clk_half     475    557.1   561.8    565.4   314.2   318.9    322.8   700
SRAM clocks    clk_core     20     510.7   523.7    539.4   296.4   306.6    319.9   590
u_port0        clk_core     2697   532.3   537.0    545.3   323.8   327.8    332.8   590
u_port0        clk_half     13     534.4   534.7    534.9   317.0   317.3    317.6   700
u_port0        clk_quarter  1681   541.1   544.4    549.4   319.5   323.0    327.3   700
u_port1        clk_core     2697   532.4   537.2    545.4   323.9   327.9    332.9   590
u_port1        clk_half     13     534.6   534.8    535.1   317.2   317.5    317.7   700
u_port1        clk_quarter  1681   541.3   544.6    549.6   319.6   323.1    327.4   700
u_port2        clk_core     2697   531.1   535.8    544.1   322.7   326.7    331.7   590
u_port2        clk_half     13     533.2   533.5    533.7   316.0   316.3    316.5   700
u_port2        clk_quarter  1681   539.9   543.2    548.2   318.4   321.9    326.2   700
u_port3        clk_core     2697   533.0   537.7    545.9   324.6   328.6    333.6   590
u_port3        clk_half     13     535.1   535.3    535.6   317.8   318.1    318.4   700
u_port3        clk_quarter  1681   541.8   545.1    550.1   320.3   323.8    328.1   700
=============  ===========  =====  ======  =======  ======  ======  =======  ======  =====

The divider flops, which are clocked ahead of the trees, and the scan lockup latches are left out of the table.

The transmit PLL drives the ``clk_core`` port. The chip balances its branches so that the flops facing the block see the
mean arrival at the top's registers, from which the port budgets count. The PCS, the DAC code registers of the AFE and
the chip's ``div_start`` register are balanced to the ``clk_core`` figures. The receive DSP's residual registers and the
AXI4-Lite master are balanced to the top's ``clk_half`` figures. These arrivals moved by about 20 ps from one layout to
the next (run record Top power grid), so the chip takes them from the report on the layout that it receives.

The chip divides ``clk_core`` for its ``clk_half`` logic with the same ``div_start`` pulse as the block. The residual
and AXI4-Lite ports then see a ``clk_half`` of one phase on both sides of the boundary. A chip divider that started on a
different core edge would sample these ports one core cycle off. The chip's divider must therefore load as the block's
do: a flop captures ``div_start``, and the divider loads high at the next core edge, ``k + 1``, so that both sides keep
the same half edges across a restart (Interface, Conventions). The register port has no ``AWPROT`` or ``ARPROT``, and
the master's time-out must allow for a tap access, which is answered only after the port has applied it (Interface, Tap
access).

Divider start
-------------

``div_start`` is a one-cycle pulse from a ``clk_core`` register of the chip's clock controller beside the clock entry.
The top passes it unregistered to five capture flops, ``u_top_clocks.div_start_q`` in the top and
``u_port<p>/u_clocks.start`` in each partition, and the dividers load from these flops. The first common rising edge of
the divided clocks then follows one core edge after the sampling edge (Interface, Conventions).

The pulse must reach the pin no later than 250 ps after the mean clock arrival at the top's registers, and it must not
change before that arrival (a hold budget of 0 ps). The rest of the cycle carries it across the top to the capture
flops. The chip issues the pulse once ``clk_core`` is stable and before ``rst_n`` is released, and again only while
``rst_n`` is asserted, because a pulse restarts the dividers and the phase counters.

Resets
------

The clocks must run while a reset is asserted, because each reset is asserted and released through synchronizers of
ordinary flops. The reset pins may change at any phase of the clock. Inside the block their route is bounded to one core
period and reaches only the first synchronizer stages. The edge timing of each reset is given in Interface, Resets.

===============  ===================================================  ============================================
reset            clears when applied alone                            keeps
===============  ===================================================  ============================================
``rst_n``        datapath of all four partitions, the top's history,  register fields, dividers, phase counters
                 address and save logic, SAVE_VALID, PARITY_ERROR
``axi_rst_n``    AXI4-Lite slave and register fields, which turns     taps, history, SAVE_VALID, a save or
                 the far windows and adaptation off                   restore in progress
soft reset of    datapath of partition ``p``                          dividers, the top's history of port ``p``,
port ``p``                                                            SAVE_VALID
===============  ===================================================  ============================================

The soft reset is the port's bit of the SOFT_RESET register (Interface, Register map). A transaction in progress when
``axi_rst_n`` is asserted is dropped without a response, and the master must not wait for it. A saved tap set survives
the soft reset and ``axi_rst_n`` but not ``rst_n``. A fast wake by restore therefore uses the soft reset.

The resets are released only after ``div_start``, because it loads the phase counter that times the reset transfers into
the divided domains. At power-up the chip follows this sequence:

=====  ==========================================================================================================
step   action
=====  ==========================================================================================================
1      Start ``clk_core`` with ``rst_n`` and ``axi_rst_n`` low and ``scan_mode`` and ``scan_en`` at 0.
2      Issue ``div_start`` for one core cycle.
3      Keep both resets low after the edge that samples ``div_start`` for the time given in Interface, Resets, then
       release them in either order.
4      Read STATUS until the ``port_ready`` bit of each port in use is set.
5      Write the port registers (delays, scale, levels), then ``FAR_EN``, then ``ADAPT``.
=====  ==========================================================================================================

Port budgets
------------

Each budget counts from the mean clock arrival at the top's registers for the clock named, and the minimum delays are
0 ps. The constraints take a ``BUFx4_ASAP7_75t_L`` driving each input and a 10 fF load on each output, and the chip's
drivers must be at least as strong and its loads no larger.

=================  =====================================  ==========  ======  ==============  ======================
interface          ports                                  clock       edge    delay (ps)      mode
=================  =====================================  ==========  ======  ==============  ======================
symbols            ``sym_p0`` .. ``sym_p3``               clk_core    north   input 450       func
residuals          ``res_p0`` .. ``res_p3``               clk_half    north   input 900       func
codes              ``tx_code_p*``, ``ec_code_p*``         clk_core    south   output 500      func
AXI4-Lite          ``s_axi_*`` inputs                     clk_half    north   input 800       func
AXI4-Lite          ``s_axi_*`` outputs                    clk_half    north   output 800      func
divider start      ``div_start``                          clk_core    north   input 250       func
scan               ``scan_in``                            clk_core    north   input 450       func
scan               ``scan_out``                           clk_core    north   output 500      func
shift              all data inputs and outputs            scan_clk    both    3,000 each way  shift
=================  =====================================  ==========  ======  ==============  ======================

``rst_n`` and ``axi_rst_n`` have no budget, because synchronizers take them. ``scan_mode`` and ``scan_en`` are static in
each mode and are held by case analysis.

Scan
----

The block is full scan with 18 chains, four per partition and two in the top. Shift runs at 100 MHz on ``scan_clk`` with
``scan_mode`` and ``scan_en`` at 1. The kit's scan flops have only an inverted output, so the chains invert at each
flop, and a chain of odd length returns the complement of what was shifted in. A lockup latch (``DLLx1_ASAP7_75t_L``)
stands where a chain passes from one clock tree to another and does not invert. The chains of the layouts measured in
run rp2 are numbered by their ``scan_in`` and ``scan_out`` bits as follows:

==========  ===============  =====  =====
bit         level            chain  flops
==========  ===============  =====  =====
``4p``      ``u_port<p>``    0      1,098
``4p + 1``  ``u_port<p>``    1      1,099
``4p + 2``  ``u_port<p>``    2      1,098
``4p + 3``  ``u_port<p>``    3      1,099
16          top              16     955
17          top              17     955
==========  ===============  =====  =====

Each partition holds 8 lockup latches. The top holds 2, both on chain 17, which passes from the ``clk_core`` flops to
the AXI divider and on to the ``clk_half`` flops. The longest chain loads in 1,099 shift cycles, about 11 us. The order
of the flops in each chain must be read from the delivered netlists.

While ``scan_mode`` is 1 the synchronizer outputs are held inactive, and ``rst_n`` and ``axi_rst_n`` have no effect.
Shifting leaves the dividers and phase counters in an arbitrary state, and the chip repeats the reset sequence from step
1 before functional use.

Supply pins
-----------

The top's supply pins are its M7 straps over their whole length. They run north to south over the die of 549.99 x
137.16 um, as pairs of one VSS and one VDD strap. The table gives them as placed in the final layout of run r4, with
positions measured from the die's south-west corner.

=======  =====  ==========  =========  =======================================================================
net      layer  width (um)  pitch      straps
=======  =====  ==========  =========  =======================================================================
VSS      M7     0.544       8.64 um    63 full-height straps, the first centred at x = 6.48 um
VDD      M7     0.544       8.64 um    63 full-height straps, each centred 0.672 um east of a VSS strap
VDD      M7     0.544                  one strap at x = 2.768 um, from y = 2.968 to 90.552 um
VSS      M7     0.544                  one strap at x = 3.472 um, from y = 2.968 to 90.552 um
=======  =====  ==========  =========  =======================================================================

The chip's grid above M7 must place vias onto every M7 strap of both rails along its whole length. The sign-off feeds
each rail over these pins, and the drop figures below assume the whole strap at the supply. A grid that lands on fewer
points adds a spreading drop that no run of the project has judged. The top feeds the partitions from these straps onto
the partitions' supply pins, which are M6 straps at a 10.8 um pitch. The chip makes no connection to a partition.

The static drop of 3% per rail is shared between the levels, because the drop inside a partition adds to the top's drop
at its pins. The partition takes 1% and the top 2% (Specification, Power). The sign-off solves the drop at the typical
corner, and the percentages are of 0.7 V. The figures come from the whole sign-off of each level (runs ms1 and so3),
read by the project's report of both levels' drop.

==================================  =====  ======  ======
rail                                limit  VDD     VSS
==================================  =====  ======  ======
partition, from its M6 pins         1%     0.73%   0.68%
top, worst cell or macro            2%     1.27%   1.53%
top, at the partition pins                 0.29%   0.32%
partition cells, both levels        3%     1.02%   1.00%
==================================  =====  ======  ======

Hand-off views
--------------

``make handoff`` collects the views from the routed layouts of both levels, which it reads and does not rebuild. The
manifest Alligator-EC hand-off names the release and lists each file with its size, checksum, run and commit.

=========  ===========================  ================================================================
view       level                        content
=========  ===========================  ================================================================
GDS        ``aec_top``                  top layout with the partitions merged and the SRAM macros as empty
                                        cells, since the kit has no layout for them
GDS        ``aec_port``                 partition layout
LEF        ``aec_top``                  abstract with pins, blockages and the M7 supply straps
LEF        ``aec_port``                 abstract with pins, blockages and the M6 supply pins
Liberty    ``aec_top``                  SS, TT and FF, written one corner a session from the routed top,
                                        each partition read as its own Liberty view of the same corner
Liberty    ``aec_port``                 SS, TT and FF, written one corner a session from the routed
                                        partition
netlist    ``aec_top``, ``aec_port``    routed Verilog with the scan chains stitched
SPEF       ``aec_top``, ``aec_port``    one file a corner (SS, TT, FF)
SDC        ``aec_top``, ``aec_port``    standalone, one file a level, mode (func, shift) and corner
SDC        ``aec_top``                  chip-side constraints for the top's Liberty views
spare map  ``aec_top``, ``aec_port``    clusters of spare cells with their places and cells, the spares
                                        in use and the distance to a free spare of each kind
=========  ===========================  ================================================================

A release may carry layouts that an ECO changed after the top was routed. The hand-off then takes the partition's
files (layout, netlist, parasitics, abstract and Liberty views) from the folder given by ``HANDOFF_PORT_DIR``, the top's
own layout from ``HANDOFF_TOP_DIR`` and the merged top GDS from ``HANDOFF_TOP_GDS``, and reads them with the flavours of
``HANDOFF_FLAVOURS``. The top's views are written again from its layout with the partition's views of the release, and
every check below reads the layouts of the release.

The kit has one set of extraction rules, so the three SPEF files of a level are alike and do not model a corner of the
wiring. The standalone constraints carry no procedure of the sign-off or environment variable. Each port delay refers to
one named register, the one nearest the mean arrival in that corner. A file must therefore be read with the libraries
and SPEF of its corner. The report Standalone constraints shows that each file gives the same worst slacks as the
project's constraints.

Both levels' Liberty views are written from the functional constraints without ``set_driving_cell``, because the timing
model would otherwise count the clock port's driver into every arc. Their clock-to-output arcs leave out the on-chip
variation derate, which the reader's constraints apply to the block as to any cell. The top's LEF abstract is written
in the SS session. Every arc of the top's views refers to ``clk_core``, since ``clk_half`` is generated inside the top.
The residual and AXI4-Lite ports, which the top captures or launches on ``clk_half``, therefore need their two-cycle
relation in the chip's constraints as a multicycle pair, as the top's own constraints give it to ``res`` at the
partitions.

With the top's views the chip applies ``aec_top.chip.sdc`` from the hand-off, with its port names mapped to the pins of
its ``aec_top`` instance. It keeps the budgets of Port budgets and gives the residual and AXI4-Lite ports their
two-cycle relation to ``clk_core`` as multicycle pairs, which hold only while the chip's ``clk_half`` is started by
the same ``div_start`` pulse as the block's. The budgets count from two virtual clocks for the chip's registers, whose
early and late arrival (``core_early``, ``core_late``, ``half_early``, ``half_late``, in ps) the chip sets for each
corner from the report Flat timing of the layout that it receives. The report Chip-side constraints times the SS and
FF views in a chip wrapper with this file and compares the worst setup and hold slack at every residual and AXI4-Lite
port with flat timing of both routed levels under the project's constraints, within 5 ps. The flat slack is taken
without the common clock path credit between a register of the top and the reference register, which a register of
the chip can't have, so the chip sees AXI4-Lite output hold about 75 ps (SS) and 39 ps (FF) lower than the project's
flat figures. ``make handoff-cases`` shows that the check fails every port of a copy without the multicycle pairs.

The report Partition views compares the arcs of the partition's SS and FF views with the flat timing of the routed
partition. The report Top views compares the arcs of the top's SS and FF views with the flat timing of both routed
netlists, with each partition's parasitics read by its instance path, so that a path into a partition is measured at
the partition's register and not at its pin. Both checks fail on an arc beyond the tolerance, on an arc or pin that
only one side has, and on a pin group without a compared arc. The partition's tolerance is 5 ps, under the 8 ps hold
uncertainty. The top's is also 5 ps. An arc of the top that crosses a partition pin joins the partition's own arc,
found within 0.7 ps of flat timing, to a path of the top that both sessions time on the same netlist and parasitics,
and such arcs were seen within 1.8 ps. Early AXI4-Lite paths, which lie wholly in the top, were seen up to 3.4 ps
apart, because the session that writes the views from the routed database times inputs of one gate that switch
together otherwise than the flat session on the netlists does. The TT views are not compared.

The table gives the worst difference, flat timing less the view, of the top's views of release 1.1 in run ``ms3``.

==============  ======  ===========================  ======  =========================
pin group       arcs    worst at SS (ps)             arcs    worst at FF (ps)
==============  ======  ===========================  ======  =========================
``sym_p*``      128     -0.1 ``sym_p1[0]`` setup     128     -0.1 ``sym_p1[0]`` setup
``res_p*``      192     -0.0 ``res_p1[3]`` setup     192     +0.0 ``res_p3[9]`` hold
``s_axi_*``     424     -3.4 ``s_axi_arvalid`` hold  424     -0.8 ``s_axi_araddr[8]`` hold
``tx_code_p*``  640     -1.8 ``tx_code_p2[26]`` max  640     -1.2 ``tx_code_p0[2]`` max
``ec_code_p*``  512     -1.3 ``ec_code_p2[29]`` max  512     -0.9 ``ec_code_p1[15]`` max
``scan_*``      144     -1.4 ``scan_out[14]`` max    144     -1.3 ``scan_out[6]`` max
``div_start``   4       -0.0 setup                   4       -0.0 setup
==============  ======  ===========================  ======  =========================

The ``rst_n`` and ``axi_rst_n`` arcs are listed in both reports without a verdict, because the constraints bound those
routes by a maximum delay without clock latency, which a setup arc can't hold. The chip must not time these pins by
the views' setup arcs (Resets). ``make handoff-cases`` shows that both checks refuse a view with one setup arc moved
50 ps, and that the top's check refuses a view without a pin that has no arc (``scan_mode``).

.. ============================================================================
.. integration.rst : placing SAROD-CKPT on the interconnect chip
.. ============================================================================

===============================
SAROD-CKPT integration notes
===============================

1 Design
========

``sarod_ckpt`` is a hard block of 336.096 x 197.910 um in ASAP7 at 1.125
GHz. The chip carries four copies, one for each group of four links. The
links' receive and transmit pins face the PCS on the south edge, the fabric
streams leave on the north edge, and the checkpoint, freeze, AXI4-Lite,
scan, core reset and cfg reset ports come in on the west edge. Inside,
four copies of the partition ``sarod_port`` stand in a row along the south
edge, with sixteen SRAMs north of them and the shared logic along the north
edge.

The figures below come from the routed top of run top-route-3, on the
partition of run port-eco-4, unless a row says otherwise. The top of the
current RTL is not signed off (section 10.3), and the next top run will
change its clock and IR figures. Those figures stand in tables with the run named, so that
a row can be replaced. What is seen at the ports and registers is specified
in the SAROD-CKPT interface specification, and the floorplan, clocks and
budgets are derived in the SAROD-CKPT design plan.

2 Outline and placement
=======================

2.1 Outline
-----------

The block is a rectangle of 1.70:1 with its origin at the southwest corner.
The table gives its regions, read from the final database of top-route-3.

==============  ==================  =====================================
Region          y (um)              Contents
==============  ==================  =====================================
die             0 to 197.910        336.096 um wide, 66,516.8 um2
core            1.080 to 196.830    1.08 um inside the die on every side
partition row   4.320 to 60.378     ``u_port0`` to ``u_port3``, 80.231 x
                                    56.058 um each, at x = 3.072, 86.304,
                                    169.536 and 252.768 um
middle channel  60.378 to 71.208    log control, core_clk branches
SRAM row        71.208 to 155.208   sixteen 16.72 x 84 um SRAMs, port N's
                                    four above partition N
north region    155.208 to 196.830  log output, fabric and send stages,
                                    coordinator, registers, clock divider
==============  ==================  =====================================

The committed flow lays the partition out at 80.254 x 57.091 um (run
port-route-3, for 58% utilization once routed; design plan, section 6.2).
The top has not yet been laid out on that outline: on it the partition row
ends 1.033 um higher, the rows above it move up by as much, and the north
region is as much shorter, in the same die.

2.2 Placement on the chip
-------------------------

Each copy is placed in R0, the orientation in which it was laid out and
checked. Its south edge must face the PCS of its four links, its north edge
the routing fabric, and its west edge the chip's checkpoint control and
host. The east edge carries no pins. ``core_clk`` enters 2.0 um from the
northeast corner, so that corner of each copy must lie next to the chip's
clock generator, which the specification places between blocks. The block
does not fix where the four copies stand relative to each other.

No mirrored copy has been checked. A mirror would take ``core_clk`` away
from the northeast corner and turn either the west pins or the link pins to
the opposite edge. Its pins and M8 and M9 straps would also need a new check
against the chip's routing and power grids.

3 Pins
======

Every signal pin lies on the die edge. Pins on the south and north edges are
M5 rectangles of 0.024 x 0.300 um, and pins on the west edge are M6
rectangles of 0.300 x 0.032 um. Positions are pin centres, read from the
final database of top-route-3. ``flow/top/floorplan.tcl`` places them.

3.1 South edge
--------------

Each link has 263 pins under its partition, and each pin stands under the
partition pin that it feeds or that drives it, so the receive and transmit
pins of one link interleave. The table gives their x positions in um.

====  ==================  ==================  =======  =========  =========
Link  rxN_flit, rxN_type  txN_flit, txN_type  rx_clkN  rst_rxN_n  txN_ready
====  ==================  ==================  =======  =========  =========
0     4.236 to 74.700     30.636 to 82.476    5.292    28.044     48.972
1     87.468 to 157.932   113.868 to 165.708  88.524   111.276    132.204
2     170.700 to 241.164  197.100 to 248.940  171.756  194.508    215.436
3     253.932 to 324.396  280.332 to 332.172  254.988  277.740    298.668
====  ==================  ==================  =======  =========  =========

3.2 North edge
--------------

Each port's fabric streams have 264 pins above its column, 0.288 um apart,
with the delivery stream to the west. Each stream's data pins come first in
bit order, then ready and valid. The table gives their x positions in um.

====  ====================  ====================
Port  fabric_outN_*         fabric_inN_*
====  ====================  ====================
0     5.148 to 42.876       43.164 to 80.892
1     88.428 to 126.108     126.396 to 164.172
2     171.612 to 209.388    209.676 to 247.404
3     254.892 to 292.620    292.908 to 330.636
====  ====================  ====================

``core_clk`` is the last pin on the north edge, at x = 334.092 um.

3.3 West edge
-------------

The 182 west pins are 0.256 um apart, from the north end down in the order
below. The table gives their y positions in um.

===================================  ===================
Ports                                y (um)
===================================  ===================
rst_core_n                           195.920
ckpt_busy, ckpt_done, ckpt_epoch,    191.056 to 195.664
ckpt_incomplete
ckpt_resume, ckpt_start              190.544 to 190.800
freeze_ack[7:0], freeze_req[7:0]     186.448 to 190.288
cfg_phase                            186.192
rst_cfg_n                            185.936
axi_* (118 pins)                     155.728 to 185.680
scan_enable, test_mode               155.216 to 155.472
scan_in[10:0]                        152.400 to 154.960
scan_out[10:0]                       149.584 to 152.144
===================================  ===================

4 Clocks
========

4.1 Sources
-----------

The block takes five clocks and derives one. The table lists them.

==========  ========================  ===========  ==================
Clock       Source                    Period       Pin
==========  ========================  ===========  ==================
core_clk    chip clock generator      0.888 ns     north edge, 2.0 um
                                                   from the northeast
                                                   corner
cfg_clk     clock gate on core_clk,   1.776 ns     none
            divide by 2
rx_clk0..3  recovered clock of each   0.9997 ns    south edge, under
            link's PCS, asynchronous  (1.0 GHz     partition N
                                      +/-300 ppm)
==========  ========================  ===========  ==================

The block's constraints take the ``core_clk`` and ``rx_clkN`` edges at the
pins with no source latency, so the chip's own latency up to each pin adds
to every arrival in section 4.2. ``cfg_clk`` rises on every second rising
edge of ``core_clk``, and ``cfg_phase`` tells an AXI master clocked by
``core_clk`` which cycles end on a ``cfg_clk`` edge (interface
specification, section 3).

4.2 Insertion delay
-------------------

The table gives the arrival at every flop and SRAM clock pin after the
block's clock pin, across the hierarchy, as the mean of early and late
arrival, with the latest late arrival and the skew. The figures come from
the clock report (``make clock-report``) on the routed top, in functional
mode. The limits are the specification's and hold at SS.

========  ======  ======  ======  ===========  =======  =============  ===========
Clock     Corner  Min ps  Max ps  Late max ps  Skew ps  Limit ps       Run
========  ======  ======  ======  ===========  =======  =============  ===========
core_clk  SS      350.1   497.0   534.5        146.9    595, skew 100  top-route-6
core_clk  TT      275.2   376.3   404.5        101.1    .              top-route-6
core_clk  FF      224.2   316.2   337.9        92.1     .              top-route-6
cfg_clk   SS      507.3   518.4   553.4        11.2     714            top-route-6
cfg_clk   TT      378.4   387.3   413.3        8.9      .              top-route-6
cfg_clk   FF      306.6   314.6   335.3        7.9      .              top-route-6
rx_clkN   SS      243.7   272.2   295.1        28.3     350, skew 80   top-route-6
rx_clkN   TT      173.6   195.5   211.9        21.7     .              top-route-6
rx_clkN   FF      133.9   152.3   165.1        18.4     .              top-route-6
========  ======  ======  ======  ===========  =======  =============  ===========

The ``core_clk`` skew misses its limit at SS. The minimum is an SRAM clock
pin, which is tapped early on purpose. The registers alone span 410.9 to
497.0 ps at SS (86.1 ps). The partitions' registers (474.3 to 497.0 ps)
arrive about 50 ps after the top's (410.9 to 482.6 ps). The SRAM pins lead
the top's register mean by -4.0 to 87.2 ps, where 55 to 60 ps is planned
(design plan, section 4.2).

5 Port budgets
==============

The port budgets are the specification's, and the sign-off configuration
holds them as limits. The table gives them for functional mode. An input
delay is the time after the reference edge at which the data may change
(minimum) and by which it is stable (maximum). An output delay is the part
of the cycle that the chip takes after the pin (maximum), and the hold that
the chip's register needs after the reference edge (minimum).

==============  ==================  =============  ========  =========
Interface       Ports               Reference      Input ps  Output ps
==============  ==================  =============  ========  =========
Link receive    rxN_flit, rxN_type  rx_clkN        0 to 400  .
Link transmit   txN_flit, txN_type  core_clk       .         0 to 355
Transmit ready  txN_ready           core_clk       0 to 400  .
Fabric streams  fabric_outN_*,      core_clk       0 to 445  0 to 445
                fabric_inN_*
Checkpoint      ckpt_*, freeze_*,   core_clk       0 to 485  0 to 485
                cfg_phase
AXI4-Lite       axi_*               cfg_clk        0 to 800  0 to 800
Scan            scan_in, scan_out   chain's clock  0 to 485  0 to 485
==============  ==================  =============  ========  =========

The reference edge of the ``core_clk`` and ``cfg_clk`` ports is the clock
at the register nearest the mean arrival of its tree, chosen at each
corner. The table gives these arrivals after the ``core_clk`` pin on
top-route-6, from the clock report of the same run.

======  =========================  ====================
Corner  core_clk register mean ps  cfg_clk registers ps
======  =========================  ====================
SS      437.3                      507.3 to 518.4
TT      330.1                      378.4 to 387.3
FF      270.8                      306.6 to 314.6
======  =========================  ====================

The budgets hold as stated when the chip's registers on these interfaces are
clocked that long after the edge at the block's pin, so the chip's tree
must be balanced to these arrivals. The link receive ports refer to the
ideal ``rx_clkN`` edge at the pin instead, because the top has no register
on ``rx_clkN`` of its own. Their minimum of 0 makes the block delay every
receive bit by the whole ``rx_clkN`` insertion, with about 9.6 hold buffers
a bit (design plan, section 9.3). A hold time of the PCS data after
``rx_clkN`` at the pins, if the PCS can state one, would remove most of
them.

Every input is timed with a BUFx4_ASAP7_75t_R driver and every output with
a 5 fF load. The reset ports carry a maximum delay of 888 ps to their
synchronizers, with clock latency ignored, and no hold check in functional
mode. In scan shift every port has 0 to 1,000 ps in and out against the
5 ns test clock. The scan ports keep the 485 ps of the west edge in
functional mode, where ``scan_out`` is held at 0 by ``test_mode``. With
``scan_enable`` at 0 no register captures a scan input, so the
functional SDC declares the setup paths from ``scan_in`` false and keeps
their hold checks. The reason given there is the scan input check
(``make scan-inputs``), which shows on the final netlists of both levels that
every register that a scan input reaches takes it on SI with SE at 0.

6 Resets
========

Each domain has an active-low reset that asserts asynchronously and is
released through a two-stage synchronizer in each level that uses it. The
table gives the minimum lengths from the interface specification, section
8, which also gives the effect of each reset alone.

==============  ===========  ==========================  ====================
Reset           Pin          Minimum length              Synchronized in
==============  ===========  ==========================  ====================
rst_core_n      west         16 core_clk cycles          top and every
                                                         partition
rst_cfg_n       west         16 cfg_clk cycles (32       top
                             core_clk cycles)
rst_rxN_n       south,       16 rx_clkN cycles           partition N
                link N
==============  ===========  ==========================  ====================

The resets may be applied in any order and alone. A minimum counts cycles of
a running clock, so each ``rst_rxN_n`` needs its link's recovered clock
running. ``cfg_clk`` stops while the core domain is in reset. When
``rst_cfg_n`` is asserted with a core reset, it must stay low for 36
``core_clk`` cycles after ``rst_core_n`` rises. ``cfg_clk`` starts at the
fourth edge (two synchronizer stages and the divider's enable), and 16
``cfg_clk`` cycles follow.

No port accepts a transfer while the logic behind it is in reset, and a
checkpoint command is ignored while a reset is being released
(``ckpt_busy`` is high).

7 Scan and test
===============

``test_mode`` and ``scan_enable`` must be 0 in functional operation. With
``test_mode`` at 1 the ``cfg_clk`` gate passes every pulse, each reset
synchronizer passes its raw input, and the ``scan_out`` ports follow their
chains. The chains are listed below, with their lengths from the shift
simulation of the routed netlists of top-route-3 (``make scan-shift``).

=========  ==================  ===========  ===========================
Chain      Clock tree          Flip-flops   Note
=========  ==================  ===========  ===========================
2N         port N, core_clk    1,450
2N+1       port N, rx_clkN     2,128
8, 9       top, core_clk       4,430 each
10         top, cfg_clk        195          shifts out inverted
=========  ==================  ===========  ===========================

Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. In shift the 200 MHz
test clock is applied to ``core_clk`` and to all four ``rx_clkN`` pins, and
the longest chain loads in 4,430 cycles (22.2 us).

8 Power
=======

8.1 Supply and grid
-------------------

The block has one supply pair, VDD and VSS. They have no pins on the die
edge and are reached from above, on the M9 straps. Each net has one strap
per pitch, and the VSS strap follows the VDD strap at the given spacing.
The table gives the straps of the grid from ``flow/top/pdn.tcl``, as built
in runs top-route-4 and top-route-6.

=====  ==========  ========  ========  =======  ===============
Layer  Direction   Width     Spacing   Pitch    First VDD strap
=====  ==========  ========  ========  =======  ===============
M9     vertical    2.0 um    1.05 um   6.25 um  x = 4.0 um
M8     horizontal  2.0 um    3.0 um    10.0 um  y = 8.92 um
M7     vertical    0.544 um  0.544 um  7.2 um   x = 2.0 um
M6     horizontal  0.288 um  0.096 um  5.4 um   y = 0.513 um
=====  ==========  ========  ========  =======  ===============

Below M6 the grid has M5 straps at a pitch of a sixteenth of one port's
SRAM column (5.202 um), with a pair down each SRAM pin channel. It also has
M1 and M2 rails, M5 straps over each SRAM on its M4 supply pins, and vias
from M7 to the M6 supply pins of each partition. The bumps of the sign-off
model sit on M8 and M9 crossings of their own net.

8.2 IR-drop budget
------------------

The specification allows a static drop of 2% per rail, with 3 mW for each
SRAM, which the sign-off configuration holds as ``macro_mw``. The levels
share it as 1.5% at the top and 0.5% in each partition, since their drops
add (design plan, section 7). The drop is measured from ideal sources at
bump points on M9. VDD has 28 points at x = 8.3 + 50k um and y = 25, 75,
125 and 175 um, and VSS has 21 at x = 30.1 + 50k um and y = 50, 100 and
150 um (``signoff/sarod_ckpt.toml``). The chip's package and grid must
deliver the supply at those points, because their own drop is outside the
block's 2%. The table gives the measured drops.

==========  =========  ===========================  =====================
Level       Share      Measured (sign-off)          Run
==========  =========  ===========================  =====================
sarod_port  0.5%       0.33% (2.32 mV, VDD)         port-eco-6
sarod_ckpt  1.5%       1.17% VDD (8.2 mV),          top-route-14
                       1.44% VSS (10.1 mV)
==========  =========  ===========================  =====================

Both levels meet their shares. On the earlier grid (top-route-3) the top
read 5.10% on VDD and 5.39% on VSS, mostly in the M9 run from each bump to
the next M8 strap and along the sparse M7 straps (run record "Top static IR
drop"). Sign-off records 7.0 mW for the partition (port-eco-4), and the
top's recorded power is given in ``runs/signoff.csv``.

9 Layers and keep-outs
======================

The partitions use M1 to M6, and the top routes its signals on M2 to M7. M8
and M9 carry only the power grid. The block thus fills every routing layer
over its whole area, and the chip routes no signal across it. Signals reach
the pins at the die edge, on M5 to the south and north and on M6 to the
west. The 1.08 um between the die edge and the core rows holds no cells.

Inside the block, standard-cell rows stop 1.0 um to the side of each macro
and 1.08 um above and below it. The power grid keeps a halo of 0.5 um
around each partition and 1.0 um around each SRAM. The eight 6 um pin
channels between facing SRAMs hold no cells, because rows that narrow get
no tap cells.

10 Estimates, views and open items
==================================

10.1 Estimates
--------------

The SRAM has only a typical Liberty model, which every corner uses with a
derate of 0.90 early and 1.10 late. Its power is the assumed 3 mW. The top
is timed with the partition's abstract (LEF and Liberty at SS, TT and FF).
Every top-level figure in this document is therefore an estimate: the
insertion delays and skews of section 4.2, the reference arrivals of section
5, the top's IR drop and power in section 8.2 and the top's timing in section
10.3. The flat clock report reads the partitions' own netlists and
parasitics, but it still uses the SRAM's typical model at the SRAM clock
pins.

10.2 Views
----------

``make views`` builds the hand-off views of both levels into
``build/views``: GDS, LEF abstract, Liberty at SS, TT and FF, the final
netlist, SPEF, and func and shift SDC with every clock arrival written as a
number. Each view is read back once (LEF and GDS in KLayout, Liberty and
SDC in OpenSTA), and the build fails if a view cannot be written or read.
The read-back is recorded in the run record "Hand-off views and
read-back". The kit's extraction rules hold one model, so one SPEF serves
all three corners.

10.3 Open items
---------------

The layout of the current flow is run top-route-14 on the partition of
run port-eco-6, both routed with the design rule manual's gaps at short
edges on M2 and M3 (run records, "Run top-route-14" and "port-route-4 and
port-eco-6"). Both levels are signed off (top: setup +5.0 ps at SS, hold
+1.2 ps at FF, no pin over the slew limit; partition: setup +0.4 ps,
hold +1.1 ps). The project's own checks still fail on it:

- The partition's hold buffers are 8.02% of its standard-cell area, just
  over the limit of under 8%.
- core_clk skew across the hierarchy is 112.9 ps at SS against 100 ps.
- Flat timing reads func setup -62.7 ps at SS on the board_id crossing
  into ``u_port3``, where the partition's view passes it, and shift hold
  -7.2 ps at FF on ``axi_awaddr`` into ``u_regs``, whose port budget the
  flat session counts from a core_clk register.

Both levels keep the design rule manual's gaps at short edges on M1 to
M3, apart from M1 gaps at the pads of the vias onto the kit's cell pins,
which the sign-off counts as stock blocks' (``make short-edges``). The
flow's deck on the whole die, but for the latch-up rule (``make
drc-full``), passes on the partition and fails on the top: M5.S.2, 2,562
markers along y = 61.392 um at the partitions' north edge, not yet mended.

Release 2.0 (run release-2, top-route-9), for the RTL before the mend, is
signed off at both levels.

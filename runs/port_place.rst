.. ============================================================================
.. port_place.rst : partition placement runs port-place-1 and port-place-2
.. ============================================================================

===============================
Partition placement at 0.888 ns
===============================

1 Runs
======

Both runs are ``make port-place NUM_CORES=8`` from an empty build folder,
timed by OpenSTA on the placed database with placement parasitics, ideal
clocks, the SS libraries, 5% derates and 25 ps setup uncertainty.

2 Size and FIFO_DEPTH
=====================

The first synthesis at CORNER=WC gave 10,479 cells (1,776 um2) at
FIFO_DEPTH 15. Unit synthesis of the partition at 8, 12 and 15 entries gave
7,603, 8,844 and 9,333 mapped cells, so every depth in the accepted range
lies far below the planned 20,000, and 15 is the nearest. The partition is
smaller than planned because the crossing buffer is its only large store and
the CRC trees are shared by linearity. Nothing was added to reach a size.

3 Outline
=========

port-place-1 took the plan's aspect of 64 / 82 and gave a 69.2 x 54.4 um
partition. At the top the SRAM column of one port is 82.9 um wide, so the
partitions stood 13.7 um apart and the top's floorplan check failed its
2 to 4 um gap rule on three gaps::

    u_port0 to u_port1 gap 13.68 um, not 2 to 4

port-place-2 keeps the same area (utilization 50.4% at the floorplan,
58 / 1.15) and takes an aspect of 0.58, which gives 79.95 x 47.21 um, 3 um
narrower than the SRAM column. The partition then stands under its own
SRAMs, and the die is 7 um lower.

4 Timing
========

The table compares the two runs.

==============  ===============  ===============
Figure          port-place-1     port-place-2
==============  ===============  ===============
Outline um      69.2 x 54.4      79.95 x 47.21
Cells placed    10,719           11,295 (taps in)
Utilization     59.3%            59%
WNS at SS ps    +13.7            +13.7
TNS at SS ps    0                0
==============  ===============  ===============

The worst path in both runs is ``deliver_ready`` into the delivery stream's
output register, which selects between the new and the held word for 131
flip-flops::

    core_clk  u_deliver.deliver_data[69]/D  13.7 ps  deliver_ready, 5 cells, fanout 131

The path meets its 40% port budget, but the buffer tree behind the one
multiplexer level is the weak point of the boundary rule, which allows one
gate between a port and a flip-flop. It is listed as open.

5 Not run
=========

Clock tree, routing, hold with propagated clocks and the shift mode's timing
were not run at this stage.

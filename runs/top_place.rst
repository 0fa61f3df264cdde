.. ============================================================================
.. top_place.rst : top-level placement runs top-place-1 to top-place-3
.. ============================================================================

==========================
Top placement at 0.888 ns
==========================

1 Runs
======

Each run is ``make top-place`` from an empty top build folder, with the
partition's abstract (LEF and slow and fast Liberty written from its placed
database) placed four times. Timing is OpenSTA on
``3_6_place_repair_timing.odb`` (``make top-report``) with placement
parasitics, ideal clocks, the SS libraries, 5% derates (10% on the SRAMs,
which have a typical view only) and 25 ps setup uncertainty. Every figure
rests on the partition's abstract and on the SRAM's typical-only model, so
all of them are estimates.

2 Adder map
===========

The first synthesis used the platform's adder map, which built each 16-bit
event counter and the quiet-time counter as a ripple chain of half adders::

    setup wns -744 ps   u_counters ... ripple of HAxp5

An empty ``ADDER_MAP_FILE`` lets ABC map the adders for delay, and the
counters then met timing with the rest of the design.

3 Outline
=========

top-place-1 used a partition of 69.2 x 54.4 um. Its floorplan check failed
on the gaps between partitions (13.68 um, not 2 to 4 um), since each
partition was narrower than its SRAM column. top-place-2 took the widened
partition of 79.95 x 47.21 um (partition run port-place-2), which closed the
gaps at 2.9 um, but the lower partition made the die 334.8 x 183.6 um, a
ratio of 1.82. top-place-3 derives the height from the 1.7:1 outline, so the
north region takes what the ratio leaves: 334.8 x 197.1 um.

4 Figures
=========

The table compares the runs.

==================  =============  =============  =============
Figure              top-place-1    top-place-2    top-place-3
==================  =============  =============  =============
Die um              334.8 x 190.9  334.8 x 183.6  334.8 x 197.1
Own cells placed    47,121         46,888         47,343
Row utilization     44.4%          44.6%          34.8%
WNS at SS ps        -19.0          -3.3           -8.2
TNS at SS ps        -29.6          -17.7          -22.7
Floorplan check     3 gaps fail    pass           pass
==================  =============  =============  =============

In top-place-3 the worst path is the feed-through of a scan input from the
west edge to the east partition, then ``fabric_inN_valid`` as a load
enable::

     -8.2   1  scan_in[6] -> u_port3/scan_in[0]
     -3.5   8  fabric_in0_valid -> u_send0.marker_epoch[15]/D
     -2.2   9  u_port2/deliver_valid -> u_log2.u_ctrl.buffer_data[1][78]/D

The worst paths of top-place-2 were the delivery stream into log control's
SRAM address registers (13 cells) and ``fabric_inN_valid`` as the load
enable of about 146 send-stage flip-flops::

     -3.3  13  u_port3/deliver_valid -> u_log3.u_ctrl.ram_address[20]/D
      6.1   6  fabric_in2_valid -> u_send2.in_ready/D

The post-placement repair added 102 hold buffers with ideal clocks, on SRAM
address and enable pins. They are to be judged again once the tree taps the
SRAM clocks early, as the plan intends.

5 Not run
=========

Clock tree, routing, hold with propagated clocks, the shift mode's timing
and every sign-off check after placement were not run at this stage.

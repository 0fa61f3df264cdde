.. ============================================================================
.. top_route.rst : top clock tree and global route trials
.. ============================================================================

======================================
Top clock tree and global route trials
======================================

1 Runs
======

Two trials took the top from its repaired placement through the clock tree
and global routing with NUM_CORES=6. ``base`` stood on partition views
written from the partition's clock-tree database, ``cfgfix`` on views of the
routed partition of port-route-1. Both partitions had the first outline
(79.95 x 47.21 um), so neither trial is the final top. The final top is run
by ``make top-layout`` on the views of port-route-2.

2 Clock tree
============

The tree builder puts SRAMs and hardened blocks on one macro tree, which
clocked SRAMs and partitions far from the top's registers. The 16 SRAM
clock pins, the four partitions' core_clk pins and the divider's clock gate
are therefore taken off core_clk before the tree (``cts_prepare.tcl``) and
hung on the built tree afterwards by short chains (``clock_taps.tcl``). Each
chain aims at an arrival at SS: an SRAM 57.5 ps ahead of the registers that
launch its inputs, a partition at the core_clk mean less the partition's
own insertion from its Liberty view, and the divider gate so that cfg_clk
registers land on the mean of the core_clk registers they exchange data
with.

The table gives the arrivals at SS after the tree, with placement wires and
the mean of early and late arrival.

==============================  ===============  ===============
Figure                          base             cfgfix
==============================  ===============  ===============
core_clk registers ps           400 to 511       390 to 504
partition registers ps          419 to 508       416 to 480
core_clk skew ps                110.5            113.5
worst insertion ps (595)        511              504
cfg_clk registers ps            439 to 450       453 to 465
SRAM lead at SS ps              45 to 73         35 to 76
SRAM lead at FF ps              20 to 44         13 to 51
==============================  ===============  ===============

Both trials miss the 100 ps skew limit through a slow tail of log_ctrl
leaves under the SRAM row, and only 4 of 16 SRAMs lie within the planned 55
to 60 ps lead. RVT BUFx12 tree buffers gave a 556 ps mean with 139 ps
spread, and LVT BUFx12 464 ps with 118 ps, so the tree uses LVT.

3 Hold repair by corner
=======================

With both corners in one session, OpenSTA gives cfg_clk the slow corner's
latency up to its gate at the fast corner too, about 140 ps late. In
``base`` this read -106 ps of hold at partition rx pins and cost about 2,000
extra hold buffers at global route, and about 270 ps of hold chain on the
``win_ack`` to ``axi_rdata`` path. Run alone, the fast corner showed clean
hold. ``cfgfix`` keeps the core_clk and cfg_clk paths out of the two-corner
repair and repairs them in a session with the fast corner alone.

==============================  ===============  ===============
Hold buffers                    base             cfgfix
==============================  ===============  ===============
after the tree                  9,215 (8.7%)     6,915 (6.7%)
after global route              11,186 (10.3%)   7,041 (6.75%)
==============================  ===============  ===============

4 Global route
==============

Both trials routed globally with no overflow, 25.6% usage overall and 44%
on M3, and 877 mm of wire in ``cfgfix``. At SS with global-route wires,
setup was -234 ps in ``cfgfix``, on one path only::

    scan_in[6] -> u_port3/scan_in[0]   about 277 ps of wire from the west edge

The next worst paths were -29 ps (``u_port2/scan_in[0]``) and -7 ps. Hold
was +28 ps at SS and +10 ps at FF. The congestion map shows hot spots in the
north region above each SRAM column and in the pin channels
(``sarod_ckpt_grt_trial.png``, trial ``base``; partitions and SRAMs show as
full, since their obstructions block the router's layers).

5 Final top, clock tree and global route
========================================

``make top-layout NUM_CORES=5`` on the views of port-route-2 (80.23 x
56.06 um) gave a die of 336.1 x 197.9 um. The shift session, with the
divider gate's SE pin left unknown so that cfg_clk registers are timed,
found -151.7 ps of hold and inserted 301 buffers. Its clock arrivals at SS
after the tree (``clock_summary.tcl``, placement wires) are below.

==============================  =========  =========  =========
Group                           min ps     mean ps    max ps
==============================  =========  =========  =========
core_clk registers (8,862)      398.0      429.2      497.0
cfg_clk registers (197)         431.5      435.1      442.6
partition registers             402.6      458.6      514.7
SRAM clock pins (16)            375.5      393.1      409.4
core_clk, all registers         398.0      429.3      514.7
==============================  =========  =========  =========

core_clk stays within its 595 ps insertion but spreads over 116.8 ps
against the 100 ps skew limit, and 5 of the 16 SRAMs lie within the 55 to
60 ps lead (45.3 to 70.2 ps). Global routing had no overflow (21.4% usage,
752 mm of wire). Setup at SS after the tree was -561.7 ps, led by
``scan_out[7]``: with the partitions' chains now joined to the top's scan
outputs, the rx_clk chain of ``u_port3`` leaves on the west edge, across the
die from the partition, against a 485 ps budget in func.

The hold-buffer script on the global-route database gave the split below.

=====================  =========  =========  =========
Class                  partition  top        total
=====================  =========  =========  =========
SRAM input             0          0.04%      0.02%
cross-domain           3.55%      0.22%      2.10%
scan shift             2.65%      0.37%      1.65%
other                  0.72%      6.12%      3.08%
all                    6.92%      6.74%      6.84%
=====================  =========  =========  =========

The top's "other" class is mostly the partitions' receive inputs, where the
view asks for about 115 ps of data delay at FF behind the rx_clk tree, and
the top buys it with chains of buffers from its input ports.

6 Run top-route-1: detailed routing that did not end
====================================================

Detailed routing of the final top (section 5) at 8 threads, from its
global-route database, on commit c34ea93. The router's counts::

    iteration 0   18,555 violations (M2 eolKeepOut 6,042, recheck 3,164,
                  short 1,683, EOL 1,091), 28.6 min
    iteration 3   147
    iteration 4   58
    iteration 6   48
    iteration 8   36
    iteration 13 to 17   30, about 3.5 min an iteration

The interim report of iteration 15 (``5_route_drc.rpt-15``) holds only
``Rect Only`` violations on M4 and M5, all on the core_clk trunk nets that
carry the double-width rule (``clknet_0_core_clk`` 6, ``clknet_2_0_0`` 6,
``net13722`` 9, ``clknet_1_1_1`` 3, ``clknet_2_2_0`` 3, ``core_clk`` 3),
where the wide wire meets a via. The router does not clear them, and it runs
to 64 iterations, so the run was stopped at iteration 17 and wrote no
database.

A timing session on the same global-route database (func at SS, placement
wires) showed why setup was -561.7 ps: the scan stitch joins the scan ports
to the partitions' scan pins after the flow's port buffers, so
``u_port3/scan_out[1]`` drives ``scan_out[7]`` across the die with no
repeater (81.9 fF, 1,565 ps of slew)::

    u_port3/scan_out[1] (sarod_port)   537.4   560.1
    scan_out[7] (out)                  491.4  1051.4   slack -561.7

Every scan_out port lacks a buffer of its own in the same way, which the
sign-off's electrical check asks for at each switching port. Even buffered,
the chain leaves the partition 404 ps after rx_clk (the view's clock to
output) and 300 um from the west edge, so the 485 ps func budget cannot be
met (-271.5 ps with five repeaters, trial session). The other misses were
-36 to -5 ps from ``deliver_valid`` and ``deliver_data[128]`` into log_ctrl.

Fixes for the next run (top-route-2):

- The trunk rule doubles the width on M6 and M7 only; spacing stays double
  on every layer.
- ``flow/top/eco.tcl`` runs between global and detailed routing: a buffer at
  every switching port without one, an AND with ``test_mode`` behind each
  scan port (in func the ports hold 0, as the RTL ties scan_out), repair of
  slew and capacitance, and setup repair at SS with placement wires. In a
  trial on this database it left setup at +4.9 ps.
- Detailed routing stops after 20 iterations (``DETAILED_ROUTE_END_ITERATION``).

7 Run top-route-2: the routed top
=================================

``make top-route`` and ``make top-final`` from the tree database of
section 5 at 8 threads, on commit 2c8c24b, with the partition views of
port-eco-1 for the final report and GDS (the partition's LEF did not
change). The final report's renaming of the clock tap nets came at commit
fbdd08e (below).

Global route: 0 overflow, 21.4% usage, 751.7 mm of wire; the stage's own
repair inserted 23 buffers on 15 slew nets and 291 hold buffers. The ECO
between global and detailed routing (``5_1_grt_eco.log``)::

    eco: before, func at SS     worst slack -561.7 ps, tns -1734.7 ps
    eco: 11 port buffers
    eco: 22 scan ports gated by test_mode
    RSZ-0038 Inserted 32 buffers in 13 nets
    RSZ-0094 Found 81 endpoints with setup violations
    eco: after the edits        worst slack +5.0 ps, tns 0   (placement wires)

Its first attempt with global-route parasitics stopped in the detailed
placer (signal 8 in ``Opendp::pointOffMacro`` under ``insert_buffer``), so
it uses placement parasitics. Detailed routing, with the trunk rule wide on
M6 and M7 only: 18,438, 2,533, 1,634, 104, 12 and 0 violations, 88 minutes.

Sign-off's first run on the final database failed its parasitics check: 37
clock tap nets had no parasitics, because each net carried the name of the
tap buffer that drives it, and a SPEF's name map then holds one name for
both (the flat session's 1,798 warnings on ``clktap_*`` pins were the same
fault). ``final_prepare.tcl`` now renames such nets before the final SPEF
and netlist are written, with no change of shape, and the final report and
GDS were written again. The run was stopped and started again on that
database.

The own scripts on the routed top:

=============================  ===============================================
Figure                         top-route-2
=============================  ===============================================
Standard cells                 58,430 at the top, 115,738 with the partitions
Hold buffers                   top 6.85% (SRAM input 0.04%, cross-domain
                               0.26%, scan shift 0.37%, other 6.18%), total
                               7.23%
SLVT                           0%
Widest channel                 10.846 um of 34
core_clk at SS, flat           331.7 to 470.1 ps, skew 138.5 ps (limit 100)
cfg_clk at SS, flat            455.7 to 465.7 ps
rx_clkN at SS, flat            242.2 to 271.3 ps, skew 29.0 ps
Flat timing, func SS           setup -37.4 ps (tns -4,838.8 ps), hold +28.5 ps
Flat timing, FF                hold -4.4 ps in func and shift
Scan shift                     11 of 11 chains
=============================  ===============================================

The pictures are ``sarod_ckpt_final.png`` (routed layout) and
``sarod_ckpt_congestion.png`` (the global route after the ECO).

The run is void as a layout. A partial sign-off run's macros check::

    fail lef/sarod_port: 595 differences from the LEF that the layout was
    made with: the size, the obstructions on LVTN, ...
    PLACED  the size  79949 47210
    GIVEN   the size  80231 56058

The top's ``1_synth.odb`` was written at 02:48, before port-route-2's LEF
(04:14), and holds the partition master of port-route-1's outline. The
final top run of section 5 started at do-floorplan, which loads that
database without checking the LEF's date, while ``config.mk`` sized the die
from the new LEF. So the top placed and routed around partitions 8.85 um
shorter than they are; the router's 0 violations and the channel widths
were measured against the stale footprint, and the merged GDS lays the
real partitions over top-level cells and wires. The check lists 595 differences, pins among them (the partition's
north-edge pins sit 8.85 um higher in the real block), so the layout must
be made again: ``make top-layout`` now starts with ``do-1_synth``.

Sign-off on this database: the first full run was stopped by the kernel out
of memory, and so was a second one with nothing else running, in the
routing check (the command's own process past 41 GB of 47). A partial run
of the other checks was stopped once the macros check had failed.

8 Run top-route-3: the top laid out again
=========================================

``make top-layout NUM_CORES=12`` at commit 6d3c876 from synthesis to the
tree (so that ``1_synth.odb`` holds the partition master of 80.231 x 56.058
um), then ``make top-route NUM_CORES=8`` at 6fe85c5 and ``make top-final``,
on the partition views of port-eco-1 for routing and of port-eco-4 for the
final report, GDS and sign-off (the partition's LEF is the same for both).

Global route: 0 overflow, 21.6% usage, 705.4 mm of wire. The ECO between
global and detailed routing (``5_1_grt_eco.log``), now with test_mode gates
on the 11 scan_out ports only and scan_enable and test_mode freed for the
slew repair::

    eco: before, func at SS     worst slack -434.9 ps, tns -2112.7 ps
    eco: 9 port buffers
    eco: 11 scan ports gated by test_mode
    RSZ-0038 Inserted 22 buffers in 7 nets
    eco: after the edits        worst slack -31.6 ps, tns -574.7 ps   (placement wires)

The setup repair stopped on ``u_port3/deliver_valid`` into log_ctrl: the
partition's output leaves 396.6 ps after its core_clk pin at SS, and the
path then crosses 500 ps of top logic and wire (RSZ-0062). Detailed
routing: 18,009, 2,475, 1,872, 75 and 0 violations, 78 minutes at 8
threads, 22.7 GB at its peak.

Routed-top ECO (``make top-route-fix``, ``flow/top/eco_routed.tcl``): with
the database's wires extracted by the kit's rules, func setup at SS read
-40.4 ps (49 endpoints), and slew misses remained on the test_mode gates
(eco_scan_gate_10/B 566 ps). repair_design (59 slew nets, 20 buffers) and
repair_timing took setup to -14.0 ps (9 endpoints) with 53 cells new or
resized; the detailed route of the 168 changed nets then stopped on a
segmentation fault in the router's first iteration. The stage did not write
a database, so ``5_route.odb`` is the flow's own (``5_route_flow.odb``),
and the final report and GDS were made from it. A trial of the same stage
in ``ECO_TRIAL`` mode on top-route-2's database had reached +2.7 ps.

Sign-off (``signoff run signoff/sarod_ckpt.toml -j 2 --record``; metrics,
scan shift and flat timing ran beside it once its memory allowed): lock, size, design, placement, structure,
crossings, lvs, grid, parasitics, corners and power pass. equiv passes on
every item; it fails only on the pending row of the scan_in gates, which
this layout no longer has. Slack:

===================  =========  ============================================
Item                 Slack      Worst path
===================  =========  ============================================
setup, func, SS      -40.4 ps   u_port3/deliver_valid to u_log3.u_ctrl.in_ready
                                (46 endpoints, tns -386.2 ps)
output setup, SS     -6.1 ps    u_clkdiv.cfg_phase to cfg_phase
hold, func, SS/TT    -21.9 ps,  scan_in[3] to u_port1/scan_in[1]
                     -17.1 ps
hold, func, FF       -13.5 ps   the same (35 endpoints: SRAM address and write
                                data inputs of u_log0 and u_log3)
hold, shift, FF      -13.1 ps   u_log0.u_ctrl.ram_address[19] to
                                u_log0.u_bank2.u_ram (33 endpoints)
hold, shift, SS/TT   +33.4 ps,
                     +9.6 ps
===================  =========  ============================================

The routing check did not run out of memory this time (13.7 GB for the
whole run at its peak). It checks the die in tiles and then in strips of
45 minutes each on one thread: its first two tile sizes found 27 and 15
markers and a half-die strip 29 (Corner Spacing, Metal Spacing, end-of-line
keep-out and Min Width on M2 to M4, most along y = 182.95 um), and its
final verdict was a pass with an empty violation list (6 of 6 items, after
77 minutes), so the tile markers did not stand. The 'tool:' row of the
earlier out-of-memory stop was removed. IR drop fails::

    fail drop/VDD: 5.1029 % (at most 1.5), 35.7 mV at place12064 (228.798, 70.47)
    fail drop/VSS: 5.3893 % (at most 1.5), 37.7 mV at place11240 (65.61, 70.74)

with the 28 VDD and 21 VSS bump points of the configuration as sources.
The lowest rail voltages lie in the 10.8 um channel between the partitions
and the SRAM row (VDD down to 0.664 V), but the north region's rails also
read 20 to 30 mV of drop, so the grid as a whole is short; the cause is not
yet diagnosed. Coverage, bench, power, routing, exceptions, constrained,
sdc, rtl and gatesim (20 of 20) passed. The macros check passed on every
item (the partition master is the right one now) and failed only on the
stale pending row of top-route-2. The clocks check fails on port skew::

    fail port_skew/func/SS/core_clk: 0.080125 ns (at most 0.0444),
      u_send1.marker_epoch[13]$_DFFE_PP_/CLK at 0.4523, mean 0.3722;
      34 of 2192 port registers over

(74.8 ps at TT, 71.5 ps at FF). The drc check draws 136 of the die's 680
windows and takes about two minutes a window; on the run's two workers it
had checked 48 after 100 minutes. A partial run of drc alone at 12 workers
(``--only drc -j 12``, its own ``--out``, 23 minutes) passed, and the
whole run's own drc passed in the same way after 10,450 s::

    PASS  drc          3 of 3 items passed, 1375 s
        note: the deck ran on 136 of the die's 680 windows; --seed draws others
        note: 53473 markers lie in 18 rules that stock blocks break too, and are not judged

A partial run of electrical (``--only electrical,goals``, its own
``--out``) found 74 pins over the 0.32 ns slew limit at SS and 3 at TT and
FF in both modes, worst 0.566 ns at ``eco_scan_gate_10/B``: the test_mode
net to the scan_out gates, repaired with placement wires only. Its goals
check could not judge the die area outside a whole run (no figure measured).
The whole run then ended: mutants, levels and goals (bench replay; the die
area goal was added after the run had started) passed, and the verdict was::

    SIGNOFF FAIL sarod_ckpt (not signed off): 23 passed; failed: equiv, macros,
    ir, slack, clocks; open: electrical

equiv and macros failed only on pending rows of top-route-2, which were
removed; its figures are in ``signoff.csv`` (die 66,516.8 um2, cell area
7,624.8 um2, 157.7 mW).


Own scripts on top-route-3 (``make metrics``, ``make scan-shift``,
``make clock-report FLAT_JOBS=1``):

=============================  ===============================================
Figure                         top-route-3
=============================  ===============================================
Standard cells                 58,485 at the top, 116,453 with the partitions
Hold buffers                   top 7.33% (SRAM input 0.05%, cross-domain
                               0.52%, scan shift 0.50%, other 6.26%), total
                               7.63%
SLVT                           0%
Widest channel                 10.830 um of 34 (limit 12)
core_clk at SS, flat           287.8 to 518.3 ps, skew 230.4 ps (limit 100);
                               u_port0 501 to 518 ps, u_port3 459 to 476 ps,
                               u_port1 and u_port2 368 to 396 ps, top flops
                               331 to 464 ps
SRAM clock lead at SS          -22.2 to 84.4 ps before the mean of the top's
                               flops (372.2 ps); the plan asks 55 to 60 ps
cfg_clk at SS, flat            428.1 to 438.4 ps
rx_clkN at SS, flat            243.6 to 272.1 ps, skew 28.3 ps
Flat timing, func              setup -47.2 ps at SS; hold +26.6 ps at SS,
                               +9.6 ps at TT, -13.1 ps at FF
Flat timing, shift             hold -35.3 ps at SS, -38.1 ps at TT, -39.8 ps
                               at FF; 61 unconstrained endpoints
Scan shift                     11 of 11 chains
=============================  ===============================================

The largest open item is the core_clk tree: the partitions' pins are not
balanced against the 180 ps that each partition adds inside, and u_port0
and u_port3, at the ends of the row, get theirs 90 to 130 ps after the
middle two. The tree step must be run again with those latencies given,
which means routing the top again.

The pictures are ``sarod_ckpt_final.png`` (routed layout) and
``sarod_ckpt_congestion.png`` (the global route).

9 Run top-route-4: core_clk trunk and the new grid
==================================================

9.1 Clock tree
--------------

The tree of top-route-3 clocked u_port0 and u_port3 90 to 130 ps after the
middle partitions, because their taps came from the register tree, whose
nets arrive too late that far from the northeast entry. The partitions now
hang on a trunk of their own (``clock_trunk.tcl``): from the entry down the
east side, west along the channel above the partitions and an H to the
four pins, nine BUFx12f stages to each. Two trials on top-route-3's
placement (variants ``trunk`` and ``trunk2``) and the run itself gave these
lines at SS with placement wires::

    trunk: round 0, register mean 387.9 ps, partition errors 83.1 82.8 82.4 82.1
    trunk: round 1, register mean 476.9 ps, partition errors -5.9 -6.1 -6.6 -6.8
    trunk: u_port0  at   43.2   61.9 um, output 316.5 ps
    trunk: u_port3  at  292.9   61.9 um, output 315.6 ps
    trunk: 4 root delay buffers, register mean 476.9 ps

The trunk is 82 ps too slow to meet the register tree as the tree builder
makes it, so four buffers ahead of the register tree's root delay every
top register by that much; the delay is common to both ends of every path.
In ``trunk2`` the SRAM taps loaded a level-1 net of the register tree and
moved the register mean by 25 ps, so taps now start with a buffer at their
driver and come only from levels 2 to 5 and the trunk. The last-level
branches whose every register was over 25 ps late (the log control's
leaves above the partitions) are tapped again in the same way, and the last
buffer of each chain is sized to its target.

The table gives the arrivals at SS and FF after the tree, hold repair and
the functional check (``cts_check.tcl``, placement wires), against the same
figures of top-route-3.

================================  ===================  ===================
Group at SS (FF), ps              top-route-3          top-route-4
================================  ===================  ===================
core_clk registers                398.0 to 497.0       444.2 to 567.2
                                                       (269.0 to 366.8)
partition pins                    251 to 362           320.9 to 327.2
                                                       (197.4 to 201.6)
partition registers               402.6 to 514.7       460.6 to 495.3
                                                       (277.2 to 302.1)
SRAM lead over launch registers   45.3 to 70.2         33.0 to 62.5
                                                       (8.2 to 48.7)
cfg_clk registers                 431.5 to 442.6       461.5 to 469.5
================================  ===================  ===================

The partitions are balanced (their registers' mean within 3.5 ps of the
top's). Two weaknesses remain in this tree. The tap search fits its wire
delay from the first segment of each chain, which is now nearly zero, so
one retapped branch (``clkbuf_6_6_0_core_clk``, north of the SRAM row at
x = 29.7 um) was joined to the trunk 150 um away and came out 59 ps late;
its registers set the 567.2 ps maximum. And 9 of 16 SRAMs lead by less
than 55 ps at SS, one (u_log2 bank 1) by only 8.2 ps at FF.

9.2 Grid, placement and global route
------------------------------------

The layout ran again from synthesis with the grid of ``top_ir.rst`` (M7
pairs 7.2 um apart, M8 and M9 at 2 um). Placement and the tree took the
same course as above. Global routing had no overflow, 22.6% usage overall
and 34.9% on M3, 725 mm of wire. The scan ports' buffers and test_mode
gates now come with the tree, ahead of every hold repair. The partition
views were written again before the global-route ECO with the resets'
arcs and the input slew limit (``flat_views.rst``), so the ECO's repair saw
them; the tree stage and its hold repair had used the views before that
change. The ECO's lines::

    eco: before, func at slow      worst slack max -94.8
    [INFO RSZ-0038] Inserted 200 buffers in 110 nets.
    eco: -69.8 scan_in[6] -> u_port3/scan_in[0]
    eco: -10.5 scan_in[4] -> u_port2/scan_in[0]
    eco: before, func at fast      worst slack min 1.4
    [INFO RSZ-0032] Inserted 16 hold buffers.

Only the scan inputs' paths into the partitions remained below zero in
func at SS (their 485 ps budget reaches u_port3 across 300 um).

9.3 Detailed route, final and sign-off
--------------------------------------

Detailed routing at 8 threads took 19,067 violations after the first pass
to 0 in about 95 minutes (top-route-3 took 78). The flow's final report
took 9 minutes, and the GDS was merged. The whole sign-off run
(``signoff run -j 10 --record``, 48 minutes) ended::

    SIGNOFF FAIL sarod_ckpt (not signed off): 25 passed; failed: ir, slack;
      open: clocks, electrical

The ir check failed only on the pending row of top-route-3, with both
drops within the top's share, so the new grid closes the drop::

    VDD  Worstcase IR drop: 7.94e-03 V  Percentage drop: 1.13 %
    VSS  Worstcase IR drop: 9.57e-03 V  Percentage drop: 1.37 %

drc passed (0 violations on 136 of 680 windows, 113,814 markers in 18
rules that stock blocks break), and so did lvs, routing, equiv, macros,
gatesim, mutants, coverage, bench and goals (die 66,517 um2). The slack
check's lines::

    fail setup/func/SS: -0.044287 ns, scan_in[6] to u_port3/scan_in[0];
      248 of 21555 endpoints miss, by 1.842 ns in all
    fail hold/func/FF: -0.030833 ns, u_log1.u_ctrl.in_ready to
      u_log1.u_ctrl.ram_write_data[77]; 220 of 21545 endpoints miss
    fail hold/func/TT: -0.00717 ns, u_log1.u_ctrl.buffer_data[0][76] to
      u_log1.u_ctrl.ram_write_data[76]; 26 endpoints miss
    fail removal/shift/FF: -0.010868 ns, rst_cfg_n to u_rst_cfg.stage1 RESETN

The FF hold path shows the cause. Its capture clock runs down the trunk to
``clktrunk_left`` (196.6 ps), through the tap buffer that was chosen for
``clkbuf_6_6_0_core_clk`` 150 um away (88.6 ps on that branch buffer alone)
and a BUFx24 that the global-route ECO added, to 390.9 ps, while the launch
register sits under the register tree at 247.8 ps. The tap search fitted
its wire delay from the first segment of each chain, which stands at the
driver since this run, so the fit fell to nearly zero and a far tap looked
good. The deliver_valid paths of top-route-3 pass, and so does
``cfg_phase``. The next worst setup paths are fabric_outN_ready into the
out_data enables (-23.8 ps). The clocks check reads port-register skew
100.3 ps at SS (80.1 ps on top-route-3) and electrical 131 slew pins at SS,
most at partition inputs, which the views now limit.

With signoff/pending rewritten for this run (the ir and cfg_phase rows
removed, rows added for hold in shift and for removal), a partial run of
slack, ir, clocks and electrical (its own ``--out``) passed ir and left
slack, clocks and electrical open, with no check failed.

The project's scripts on the routed top gave the table below.

=============================  ===============================================
Figure                         top-route-4
=============================  ===============================================
core_clk at SS, flat           364.6 to 547.1 ps, skew 182.5 ps (limit 100)
partition registers at SS      u_port0 473.3 to 490.2, u_port1 472.9 to 489.8,
                               u_port2 457.5 to 474.4, u_port3 459.5 to 476.4
top flops at SS                406.0 to 547.1 ps, mean 443.1 ps
SRAM clock lead                -58.7 to 78.4 ps at SS, -50.5 to 49.2 at TT,
                               -44.2 to 32.5 at FF
cfg_clk at SS                  542.8 to 552.6 ps
rx_clkN at SS                  243.7 to 272.1 ps, skew 28.3 ps
Flat timing                    func setup -127.8 ps at SS, hold -30.8 ps at
                               FF and -7.2 ps at TT in both modes
Hold buffers                   top 8.59% (link input 4.66%, port input
                               1.80%, boundary 1.20%, scan shift 0.77%, SRAM
                               input 0.12%), total 8.18%
Scan shift                     11 of 11 chains
=============================  ===============================================

The table gives the core_clk arrivals by group at each corner (flat clock
report, routed, mean of early and late, ps).

=======================  =====================  =====================  =====================
Group                    SS                     TT                     FF
=======================  =====================  =====================  =====================
u_port0 registers        473.3 to 490.2         357.4 to 372.5         292.6 to 306.9
u_port1 registers        472.9 to 489.8         357.0 to 372.2         292.2 to 306.5
u_port2 registers        457.5 to 474.4         344.5 to 359.6         281.3 to 295.6
u_port3 registers        459.5 to 476.4         346.3 to 361.5         283.0 to 297.3
top flops                406.0 to 547.1         303.8 to 434.6         246.8 to 370.7
SRAMs of u_log0          442.7 to 451.6         335.9 to 343.9         276.8 to 284.0
SRAMs of u_log1          434.0 to 501.8         326.9 to 385.9         266.9 to 319.8
SRAMs of u_log2          364.6 to 427.6         286.3 to 326.9         243.1 to 271.1
SRAMs of u_log3          422.1 to 429.4         322.8 to 330.0         267.3 to 274.5
=======================  =====================  =====================  =====================

On top-route-3 the same report read u_port0 501 to 518 ps, u_port3 459 to
476 ps, u_port1 and u_port2 368 to 396 ps and the top flops 331 to 464 ps
at SS. The scan-shift script first failed chains 1 and 7 on this netlist:
the global-route ECO's repair had swapped the pins of two test_mode gates,
and the tracer followed only pin A. It now follows either input of those
gates, and all 11 chains shift.

The next tree must fit the tap wire delay from each chain's last segment
(the sink's own pin), which needs the tree, the route and sign-off again.
The routed-top ECO (``make top-route-fix``) was not run on this database.

9.4 Tap model after the run
---------------------------

The tap search now fits its wire delay on each chain's last segment, from
the last buffer to the sink's own pin, and a retapped branch that no tap
brings nearer its target than its parent goes back to the parent. A tree
trial on top-route-4's placement (variant ``trunk4``, tree step only, at
SS with placement wires) gave a fitted wire delay of 0.002 to 0.007
ps/um2 where the run's fit had fallen to 0.0002, and these errors against
the targets:

==========================  =================  =================
Sink                        top-route-4 (ps)   trunk4 (ps)
==========================  =================  =================
16 SRAM clock pins          -6.3 to +22.7      -8.5 to +10.6
divider clock gate          +0.8               -5.0
clkbuf_6_0_0, 6_33_0        +7.8, -1.1         +4.9, +4.8
clkbuf_6_6_0                +59.2              +70.8
partitions (registers)      -2.5 to +3.5       -3.0 to +0.8
==========================  =================  =================

The SRAM taps now meet their targets within 11 ps. The branch
``clkbuf_6_6_0_core_clk`` stays late: it lies at the northwest corner of
the SRAM row (x = 29.7 um, y = 156 um), where neither the register tree nor
the trunk has an early net within reach, and its own parent was later
still, so it keeps its tap. Its registers need an early net there, such
as a spur of the trunk along the north region, before the tree is routed
again. The trial was not routed.

9.5 Release runs
----------------

``signoff run --release`` on the final databases, each with its own
``--out``, ended::

    SIGNOFF PASS sarod_port: 28 passed; not applicable: frozen, macros,
      antenna, rebuilt, levels, faults
    SIGNOFF FAIL sarod_ckpt (not signed off): 27 passed; failed: slack,
      clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The top's three failures are the pending rows of section 9.3, which the
release bars do not accept.

10 Run top-route-6: every late branch on the trunk
===================================================

10.1 Tree trials
----------------

Section 9.4 left one branch late for want of an early net near the
northwest corner. ``clock_trunk.tcl`` now runs a spur from the trunk's
north node west along the SRAM row's top edge (four BUFx12f nodes about 75
um apart, ``spur1`` to ``spur4``); nodes that no tap takes are removed
again. A last-level branch whose every register is 25 ps early gets whole
pad buffers ahead of it, as the register tree's root does, and a tap chain
may have up to seven buffers. Trials on top-route-4's placement, tree step
and its three repair sessions, placement wires, at SS:

==================================  ==============  ==============  ==============
Figure (ps)                         trunk4          trunk5          trunk7
==================================  ==============  ==============  ==============
clkbuf_6_6_0 against its target     +70.8           -4.8            (not late)
SRAM taps against their targets     -8.5 to +10.6   -12.6 to +2.5   -7.8 to +4.6
core_clk registers                  444.2 to 567.2  444.5 to 567.2  450.8 to 572.5
==================================  ==============  ==============  ==============

Trunk4 ran the tree step alone, so its register row is top-route-4's own
tree stage on the same placement (section 9.1).

The branch was mended, yet the latest registers did not move. They hang on
BUFx24 wire buffers that the stock tree step's ``repair_clock_nets`` puts
on branch nets that cross the SRAM row (``RSZ-0048 Inserted 3 buffers in
3 nets``, ahead of the hook scripts): ``wire14015`` at (86, 70) um, under
``clkbuf_6_6_0`` at (29, 156) um, drives eleven leaves spread along the
middle channel up to x = 163 um, whose registers came at 558 to 572 ps. A
trial that held the clock nets from ``repair_design`` (trunk6) gave the
same figures to the digit, since that step had added nothing there, and
the hold was taken out again. Trunk7 judged the wire buffers as branches
of their own, and the run's first tree (top-route-5, stopped) judged the
leaves too; both still left 572.5 ps.

The cause was in the tap script itself. It matched a branch's registers
by their database names against the timing names of the register list,
and the database escapes bus brackets, so only registers without brackets
in their names counted: one or two a branch. A late branch behind a wire
buffer was therefore never seen, in this run or in top-route-3 and
top-route-4. A session that builds the tree on top-route-5's placement and
prints each branch's registers showed it (``wire14015``: 133 registers at
558.1 to 572.0 ps against a mean of 477.6 ps, counted as 0 before). With
the registers matched by their timing names, the same session found 11
late branches where it had found 3 (commit c385ee6).

top-route-5 (commits c9852c6 to df53c27) was stopped after the tree step
each time, and once in detailed routing, since each of its trees still
carried those late leaves; it has no row in the run table.

10.2 Tree, global route and detailed route
------------------------------------------

The run (commits c385ee6 and 5a6f829, ``make top-cts``, ``top-route``,
``top-route-fix`` and ``top-final`` at 14 threads on run top-route-5's
placement, which ``make top-layout`` made from synthesis at c9852c6) took
the tree step to 11 late branches (seven last-level branches of the north
region, both wire buffers and two middle-channel leaves, all tapped from
the spur or the trunk), 10 early leaves delayed by one buffer each, and
three of the four spur nodes. Every branch met its target within 10.7 ps;
the SRAM taps within -17.5 to +19.8 ps, wider than in trunk5, since the
branch chains now load the trunk's nets. The partitions' registers came
18 ps after the lower register mean. The table gives the arrivals after
the tree, its hold repair, the removal chains and the functional check
(``cts_check.tcl``, placement wires).

================================  ===================  ===================
Group at SS (FF), ps              top-route-4          top-route-6
================================  ===================  ===================
core_clk registers                444.2 to 567.2       452.3 to 501.9
                                  (269.0 to 366.8)     (274.4 to 319.5)
partition pins                    320.9 to 327.2       336.3 to 337.7
                                  (197.4 to 201.6)     (205.6 to 206.3)
partition registers               460.6 to 495.3       476.1 to 505.8
SRAM lead over launch registers   33.0 to 62.5         41.5 to 74.9
                                  (8.2 to 48.7)        (-13.5 to 57.8)
cfg_clk registers                 461.5 to 469.5       464.1 to 472.2
================================  ===================  ===================

The register spread fell from 123 to 50 ps at SS. The SRAM lead at FF
went below zero on three SRAMs whose taps are one buffer from an early
trunk net (u_log0 bank 1, u_log3 banks 2 and 3): the taps are fitted at
SS alone, and a chain that is mostly wire keeps less of its delay at FF
than one that is mostly buffers.

The removal chains put three BUFx2 ahead of each u_rst_cfg reset pin at
the tree stage (16.9 ps against the 40 ps margin at FF in shift) and none
after global route (50.2 ps there). Global routing had no overflow (22.5%
usage, 35.0% on M3, 722 mm). The setup round after global route, repairing
up to 30 ps, left func at SS from -70.9 to -59.5 ps, only scan_in[6] into
u_port3 below zero; the hold round added 8 buffers, the removal round
nothing. Detailed routing at 14 threads ended with 0 violations.

10.3 Routed ECO
---------------

``make top-route-fix`` now runs inside ``make top-layout``, its six check
sessions side by side. With extracted wires, func setup at SS read -43.0
ps (TNS -1,262.4 ps) before any swap. Its rounds ended::

    round 1: 280 swaps, setup -37.2 ps (TNS -620.4 ps); hold at FF broken
             on 20 endpoints in both modes (-14.8 to -15.9 ps)
    round 2: 256 swaps, setup -42.8 ps; 4 setup endpoints broken at SS
    round 3: 238 swaps, setup -43.0 ps; 4 setup endpoints broken at SS

The swap sets of rounds two and three each made four setup endpoints
worse. A likely cause, not traced, is the LVT twins' larger input pins on
the paths that feed them. The stage
failed here as it was written, so ``top-final`` ran by hand on the flow's
routed database; the stage now applies no swap when its last round still
breaks a path, and the flow goes on (commit 5a6f829). The worst path,
``u_port3/deliver_valid`` into the log control, has only LVT cells to
swap.

10.4 Sign-off and the project's scripts
---------------------------------------

The whole sign-off run (``signoff run -j 10 --record``, 48 minutes) ended::

    SIGNOFF FAIL sarod_ckpt (not signed off): 26 passed; failed: slack,
      clocks; open: electrical

drc passed (0 violations on 136 of 680 windows, 114,608 markers in 18
rules that stock blocks break), and so did lvs, ir, routing, equiv,
macros, gatesim, mutants, coverage, bench and goals. clocks failed only on
the pending row of port-register skew, which now passes, and slack also on
the removal row, which now passes; both rows were removed. A partial run of
slack, clocks and electrical against the rewritten list (its own ``--out``)
then passed clocks, 13 of 13, and left slack and electrical open::

    SIGNOFF PARTIAL sarod_ckpt (not signed off): 1 passed; open: slack,
      electrical

The drop::

    VDD  Worstcase IR drop: 8.95e-03 V  Percentage drop: 1.28 %
    VSS  Worstcase IR drop: 1.03e-02 V  Percentage drop: 1.47 %

The slack check's lines::

    fail setup/func/SS: -0.043044 ns, u_port3/deliver_valid to
      u_log3.u_ctrl.ram_address[27]; 167 of 21555 endpoints miss, by 1.733 ns
    fail hold/func/TT: -0.000299 ns, u_log2.u_ctrl.buffer_data[1][38] to
      u_log2.u_ctrl.ram_write_data[47]/SI; 3 endpoints miss
    fail hold/func/FF: -0.014493 ns, u_log2.u_ctrl.ram_write_data[34] to
      u_log2.u_bank0.u_ram/wd_in[34]; 52 of 21545 endpoints miss

The setup path shows the tree's open cause. u_port3's clock pin is reached
at 353.4 ps at SS through the trunk, whose centre and middle nodes now
drive 7 and 8 loads, and the capture register of the log control at 384.4
ps through the register tree. At the tree stage, on placement wires, the
register tree's mean was 471.8 ps and the partitions' registers 18 ps
after it; routed, the top's registers lie 410.9 to 482.6 ps (mean 437.3
ps) and the partitions' 474.3 to 497.0 ps, 50 ps after. The hold path at
FF is an SRAM input: u_log2 bank 0's tap of seven buffers from the trunk's
middle net reaches the SRAM at 289.2 ps, 23 ps after the launching
register, and the SRAM needs 50 ps of hold.

The views' standalone constraints read the port slacks of the same
database (``make views``): scan_in[6] -27.2 ps and fabric_out3_ready -25.3
ps at SS in func. The project's scripts on the routed top gave:

=============================  ===============================================
Figure                         top-route-6
=============================  ===============================================
core_clk at SS, flat           350.1 to 497.0 ps, skew 146.9 ps (limit 100);
                               registers alone 410.9 to 497.0 ps
partition registers at SS      u_port0 480.1 to 497.0, u_port1 474.3 to 491.2,
                               u_port2 475.8 to 492.6, u_port3 479.3 to 496.2
top flops at SS                410.9 to 482.6 ps, mean 437.3 ps
SRAM clock lead                -4.0 to 87.2 ps at SS, -2.6 to 54.9 at TT,
                               -8.6 to 46.7 at FF
cfg_clk at SS                  507.3 to 518.4 ps
rx_clkN at SS                  243.7 to 272.2 ps, skew 28.3 ps
Flat timing                    func setup -140.7 ps at SS; hold -14.5 ps at
                               FF in both modes, -0.3 ps (func) and -2.3 ps
                               (shift) at TT
Hold buffers                   top 7.22% (link input 4.73%, port input
                               1.65%, scan shift 0.47%, SRAM input 0.32%,
                               boundary 0.04%), total 7.58%
Scan shift                     11 of 11 chains
=============================  ===============================================

The table gives the core_clk arrivals by group at each corner (flat clock
report, routed, mean of early and late, ps).

=======================  =====================  =====================  =====================
Group                    SS                     TT                     FF
=======================  =====================  =====================  =====================
u_port0 registers        480.1 to 497.0         361.2 to 376.3         295.1 to 309.4
u_port1 registers        474.3 to 491.2         355.8 to 371.0         289.9 to 304.2
u_port2 registers        475.8 to 492.6         357.2 to 372.3         291.0 to 305.3
u_port3 registers        479.3 to 496.2         360.4 to 375.6         294.1 to 308.4
top flops                410.9 to 482.6         307.9 to 375.9         250.6 to 316.2
SRAMs of u_log0          372.8 to 425.8         292.2 to 324.6         240.0 to 268.7
SRAMs of u_log1          370.1 to 408.3         275.2 to 310.9         224.2 to 256.5
SRAMs of u_log2          420.1 to 441.3         322.8 to 332.7         265.4 to 279.4
SRAMs of u_log3          350.1 to 414.6         282.8 to 314.7         245.9 to 260.0
=======================  =====================  =====================  =====================

The next tree must be balanced on routed or extracted wires: the trunk's
partition branches and the register tree differ by about 35 ps between
placement wires and routed ones, and the SRAM taps need a check at FF as
well as SS.

10.5 Tree estimate against extraction
-------------------------------------

The tree stage times every clock net with one wire model (M5's resistance
and capacitance, ``set_wire_rc -clock -layer M5``). A session on run
top-route-6's final database timed each clock buffer input with that
model and again with the extracted SPEF. With the placement model moved to
M6 or M7 the whole tree shifts, and no single layer gives both groups'
routed arrivals (SS means, ps):

========================  ========  ========  ========  ========
Group                     M5 model  M6 model  M7 model  Routed
========================  ========  ========  ========  ========
partition pins            337.0     320.1     298.5     329.0
top registers             471.8     452.9     432.2     437.3
partition registers       491.0     474.0     452.5     482.9
SRAM clock pins           426.2     412.3     391.6     402.4
========================  ========  ========  ========  ========

Net by net, the error sits on a few long nets (delay of each stage at SS,
driver input to load input, ps):

==============================  =====================  ========  ========
Net                             Routed on              M5 model  Routed
==============================  =====================  ========  ========
core_clk port to ``wire14014``  M4 87 um, M5 35 um     60.4      39.9
``wire14014`` to register root  M4 77 um               62.5      53.2
trunk root to north node        M5 38 um               37.1      31.6
north to south node             M5 95 um, M6 74 um     47.7      37.9
south to east node              M4 82 um               44.0      43.3
east to centre node             M4 82 um               42.5      53.0
centre to west node             M4 42 um               39.3      44.8
west to left node               M4 42 um               32.6      35.8
==============================  =====================  ========  ========

The first two nets carry the trunk's double-width rule (``clock_trunk``),
which the model does not see, and the register tree hangs below them, so
the top's registers come about 35 ps earlier once routed (up to 51 ps). The trunk's
legs along the partition row run on M4 with the branch taps on them and
come slower than the model, so the partitions' pins gain only 5 to 10 ps.
At FF the register tree comes about 19 ps earlier and the partitions' pins
0 to 5 ps later. The tree therefore leaves the partitions about 27 ps (SS)
and 22 ps (FF) later against the top's registers than the tree stage
intended. The next tree must take the partition branch earlier by that
offset, or time the rule's nets at their width, and be judged on the
routed database.

11 Not run
===========

Detailed routing of ``cfgfix`` was stopped in its first pass (8,830 interim
violations at 70%) to free the machine for the final top, so no trial has a
DRC count, GDS or sign-off run.

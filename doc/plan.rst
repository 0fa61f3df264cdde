.. ============================================================================
.. plan.rst : SAROD-CKPT implementation plan and specification
.. ============================================================================

=========================
SAROD-CKPT design plan
=========================

1 Design
========

SAROD-CKPT is the checkpoint coordinator and channel log for four links of
the emulator interconnect chip, built in ASAP7 at 1.125 GHz. The top level,
``sarod_ckpt``, holds four placements of the hardened partition
``sarod_port`` (``u_port0`` to ``u_port3``), sixteen ``fakeram_256x128``
SRAMs and the control that the four ports share. What is seen at the ports
and registers is specified in the SAROD-CKPT interface specification. This
plan gives the units, clocks, floorplan, power and budgets that implement it.

2 Units
=======

2.1 Port partition
------------------

The partition carries one link between its receive clock and the core clock.
Its units are listed below in data-flow order.

==============  ==========  ================================================
Unit            Clock       Function
==============  ==========  ================================================
link_rx         rx_clk      registers the received word at the pins
cdc_fifo        both        FIFO_DEPTH words of 130 bits, Gray pointers,
                            one clock gate per entry
crc_check       core_clk    CRC of every word, drops idle and bad words
marker_detect   core_clk    accepts markers of the expected epoch
deliver_pipe    core_clk    delivery stream to the log, skid buffer
send_pipe       core_clk    transmit stream from the fabric, skid buffer
marker_insert   core_clk    builds the marker and its CRC at the token
link_tx         core_clk    transmit output registers, tx_ready throttle
==============  ==========  ================================================

Every partition port is driven by a flip-flop or feeds a flip-flop through
at most one gate, so the boundary carries only wire delay. The partition has
``port_id`` pins, tied per instance at the top, and takes ``board_id`` and
the expected epoch from registers at the top.

2.2 Top level
-------------

The top level holds the units below.

==============  ============  ==============================================
Unit            Place         Function
==============  ============  ==============================================
log_ctrl x4     middle        head and tail, bypass, bank arbitration,
                channel       write buffer, SRAM address and write data
sram_bank x16   SRAM row      wrapper of fakeram_256x128
log_out x4      north         read capture, bank multiplexer, prefetch
                              buffer, merge of bypass and log flits
fabric_stage    north         registered stage on each fabric_out stream
send_stage      north         fabric_in stage with the marker token
coordinator     north-west    command, freeze, markers, done, busy, epochs
regfile         north-west    AXI4-Lite slave, log window
event counters  north-west    error and drop counters
clock_divider   north         cfg_clk gate and cfg_phase
==============  ============  ==============================================

3 Sizes and margins
===================

3.1 Log capacity
----------------

A log must take every flit that arrives during the worst marker skew between
boards. At 1.0003 GHz, 1 us of skew brings 1,000.3 flits, so 1,024 entries
leave 23 spare. The entries cover the skew only from an empty log, which is
why a command is taken only while ``ckpt_busy`` is low. The send stream
also stops at the marker token, because traffic sent behind a marker would
otherwise fill the peer's log beyond the skew.

Each port's log is four banks of 256 x 128 bits, with bank = index[1:0] and
row = index[9:2]. Consecutive flits therefore fall in different banks, and a
log replays at one flit a cycle.

3.2 Crossing buffer depth
-------------------------

The receive link cannot be stalled, so the crossing buffer must absorb the
pointer round trip and short stalls of the log. The table gives the round
trip at the extreme clock ratio of 1.125 GHz to 1.0003 GHz.

=====================================================  =========
Step                                                   Words
=====================================================  =========
write pointer register and two core_clk sync stages    3
read, pointer register and two rx_clk sync stages      4
log write buffer full, deliver stream stall            2
=====================================================  =========

Nine words are needed, so the planned 12 entries would leave three spare.
The accepted range is 8 to 15 entries, and FIFO_DEPTH is set after the first
synthesis to bring the partition nearest 20,000 cells. The partition came to
about 9,300 cells at 15 entries (section 8), so FIFO_DEPTH is 15, which
leaves six entries spare. At 8 entries a unit test with the delivery stream
ready 80% of the time overran the buffer twice.

3.3 Quiet time
--------------

QUIET resets to 1,125 cycles of 0.888 ns, which is 999 ns, the worst resume
skew between boards.

3.4 Marker latency
------------------

A command reaches a marker on every transmit link within 7 cycles. The
allocation is given in the table below.

=====  =====================================================
Edge   Register
=====  =====================================================
0      command input register
1      coordinator: freeze request and marker token
2      send_stage holds the token
3      partition send_pipe
4      marker build with CRC
5      transmit output register
=====  =====================================================

The marker is driven after edge 5, one cycle inside the requirement.

4 Clocks
========

4.1 Domains
-----------

The block has six functional clocks and one test clock.

============  ============================  ==========  ===================
Clock         Source                        Period      Insertion limit
============  ============================  ==========  ===================
core_clk      port, northeast corner        0.888 ns    595 ps, skew 100 ps
cfg_clk       ICG on core_clk, divide by 2  1.776 ns    714 ps
rx_clk0..3    ports, south edge             0.9997 ns   350 ps, skew 80 ps
scan_clk      core_clk and rx_clk ports     5.0 ns      shift mode only
============  ============================  ==========  ===================

``cfg_clk`` is a generated clock with edges {1 2 5} on the gate output, so
paths between ``core_clk`` and ``cfg_clk`` are timed both ways. The receive
clocks are asynchronous. Their crossings into ``core_clk`` are bounded by a
maximum delay of 0.888 ns with clock latency ignored, and carry no hold
check.

4.2 Core clock distribution
---------------------------

``core_clk`` enters at the northeast corner. A balanced trunk on M6 and M7
with double spacing runs west along the north region, splits at the centre
and quarter points, and drops over each port's SRAMs to the middle channel
and the partition's clock pin at the middle of its north edge. SRAM clock
pins are tapped 55 to 60 ps ahead of the log_ctrl registers that launch their
inputs at SS, which is 30 to 35 ps at FF, where SRAM input hold is checked.
This meets the SRAM's 50 ps input hold by skew, and the launching registers
must stay within 40 ps of each other at SS. The ``cfg_clk`` gate sits on a
branch matched to ``core_clk``, so ``cfg_clk`` registers lie within 30 ps of
the ``core_clk`` registers that they exchange data with.

4.3 Shift mode
--------------

In shift mode one 200 MHz clock drives every tree. Functional paths between
trees are still timed, because the scan flip-flops keep a hold arc on D.
The largest case is the crossing buffer's read multiplexer. Its ``core_clk``
register is clocked about 400 ps later than the ``rx_clk`` launch at SS,
since ``core_clk`` arrives from the northeast corner. The partition's shift
constraints give ``core_clk`` its planned top-level arrival as source latency
at each corner, so that the partition's own hold repair sees this skew.

5 Resets
========

Each domain has an active-low reset, asserted asynchronously and released
through a two-stage synchronizer in every level that uses it. All other
registers have synchronous resets, because no ASAP7 scan flip-flop has an
asynchronous reset. In test mode each synchronizer passes its raw input, so
that scan controls every reset. The minimum lengths and the effect of each
reset alone are given in the interface specification, section 8. The
minimum of 16 cycles of the reset's own clock covers the two synchronizer
stages of that domain, the two stages by which the other side of each
crossing learns of it, and the register that then clears the crossing.

6 Floorplan
===========

6.1 Outline
-----------

The die is a rectangle of about 1.7:1 with the four partitions in a row
along the south edge, each under its own link pins, the SRAM row north of
them and the fabric ports on the north edge. The table gives the first
estimate, which section 8 replaces with measured figures.

=================  =====================  ==================================
Region             Size (first estimate)  Contents
=================  =====================  ==================================
partition row      4 x 82 x 64 um         sarod_port at 58% utilization
middle channel     at most 12 um tall     log_ctrl x4, core_clk branches
SRAM row           84 um tall             16 SRAMs, port N's banks above N
north region       about 25 um            log_out, fabric and send stages,
                                          coordinator, regfile, divider
=================  =====================  ==================================

The width follows from the SRAM row. Each port's four banks form two facing
pairs, the left SRAM of a pair turned R180 and the right one MX, so that both
pin columns face a shared pin channel of about 6 um. Four SRAMs of 16.72 um
and two channels of 6 um make 78.9 um a port, and 2 um between pairs gives
about 81 um, or 324 um for the row. The partitions of 82 um with 3 um
between them need 337 um, so the die is about 340 um wide. With 200 um of
height, the ratio is 1.70.

6.2 Partition outline
---------------------

The partition outline is the routed cell area / 0.58, since the target
utilization of 58% applies to the finished partition. The first estimate
took the routed area as the synthesized area x 1.15. Section 8 gives the
measured growth and the outline that follows from it. Link pins lie on its
south edge and core-side pins on its north edge, with ``core_clk`` at the
middle of the north edge. The partition uses M1 to M6, and the top reaches
it on M6 and above.

6.3 Routing
-----------

Signals cross the SRAM row on M5 to M7, above the macros' M1 to M4
obstructions. Pin channels hold no cells, since rows that narrow get no tap
cells. Top signals stay within M7, and M8 and M9 carry power.

7 Power
=======

The partitions use M2 rails and M5 and M6 straps. The top adds a mesh on M8
and M9, and M5 straps over each SRAM tied to its M4 supply pins. The static
drop limit of 2% per rail is shared as 0.5% in the partition and 1.5% at the
top, with 3 mW for each SRAM. The top is fed from a bump pattern given as
power sources, not from every strap.

The bumps are 50 um apart on each rail, VDD at x = 8.3 + 50i and
y = 25 + 50j, VSS at x = 30.1 + 50i and y = 50 + 50j. The load is 158 mW, or
225 mA per rail, so each of the 21 VSS bumps carries about 10.7 mA and each
of the 28 VDD bumps about 8 mA. Every bump must land on a crossing of M8 and
M9 of its net. Otherwise its whole current runs along one M9 strap to the
next crossing, which cost 13 mV of the 36 mV on VDD in run top-route-3.
The pitches follow from this and from the 2 um maximum width of M8 and M9,
since two 2 um straps need 3 um between centres. M8 needs VDD at
y = 25 mod 50 and VSS at y = 0 mod 50, and 10 um per net is the closest
pitch that holds both. On M9, 6.25 um per net puts the straps alternately
3.05 and 3.2 um apart (30.1 - 8.3 = 21.8 = 3 x 6.25 + 3.05). The table
gives the top's grid.

=====  ========  =========  ==========================================
Layer  Width um  Pitch um   Reason
=====  ========  =========  ==========================================
M9     2.0       6.25       bump lattice, maximum width
M8     2.0       10.0       bump lattice, maximum width
M7     0.544     7.2        only path from M8 to M6, at most 3.6 um of
                            M6 to the nearest strap
M6     0.288     5.4        unchanged, 20 rows
M5     0.12      5.202      16 pitches per port's SRAM column, one pair
                            down each pin channel
M1/M2  0.018     0.54       rails
=====  ========  =========  ==========================================

The pin channels hold short rows at each end that no other M5 strap
reaches. The straps take 10.4% of the M5 tracks, 12.8% of M6 and 16.8% of
M7, against the 5% of M7 that the routed top used. On the placement of run
top-route-3, this grid gives an estimated 1.09% on VDD (7.6 mV) and 1.56%
on VSS (10.9 mV). Every pin but those on one rail shared by two clock
buffers is within 1.35% (run ir-trial-7, top static IR record).

8 Budgets and measured sizes
============================

Section 9 gives the hold-buffer budget. At most 25% of cells are SLVT.
Timing closes setup and hold at SS with 5% OCV, 25 ps setup and 8 ps hold
uncertainty, and hold also at TT and FF. Long paths are fixed in the RTL
while placed slack at SS is more than 5% of the period short (44 ps).

The first synthesis (CORNER=WC) gave the counts below against the plan.

=============  =========  ==============  ==================================
Level          Planned    Synthesized     Note
=============  =========  ==============  ==================================
sarod_port     20,000     10,479          FIFO_DEPTH 15, the nearest to plan
sarod_ckpt     17,000     45,152          the top's own cells
total          97,000     87,068          four partitions and the top
=============  =========  ==============  ==================================

The partition is half its planned size because the crossing buffer is its
only large store. The top is larger than planned because the logs' write
buffers and prefetch buffers, the eight fabric and send stages and the
counters are flip-flops with load enables, and ASAP7 has no enable
flip-flop, so each takes a multiplexer.

The measured outlines follow from these counts and from the growth seen
after the clock tree. The table gives the partition's standard-cell area by
stage on the first routed pass and on the outline that replaced it.

=========================  ==========  ==========================================
Stage                      Area um2    Note
=========================  ==========  ==========================================
synthesis                  1,776       CORNER=WC, before scan
placement                  2,080       scan flip-flops, taps, repair
clock tree                 2,357       480 clock buffers (203 um2), functional
                                       hold repair
shift hold repair          2,449       130 crossing-buffer read paths, 100 um2
=========================  ==========  ==========================================

The growth from synthesis to the routed partition is therefore about 1.38,
not 1.15. For 58% the core is 2,435 um2 / 0.58 = 4,198 um2 (CORE_UTILIZATION
42.0 of the synthesized area). The core keeps the 78 um width that fits
under the port's SRAM column, and the extra area goes into its height. The
partition is 80.23 x 56.06 um, where the first outline was 79.95 x 47.21 um
at 67% utilization.

The shift-hold ECO on the routed partition then added more than the 65 um2
counted above: the signed-off partition (run port-eco-4) held 2,462 um2,
59.09% of the 4,167 um2 core that CORE_UTILIZATION 42.0 gave. For 2,462 um2
at 58% the core is 4,246 um2, so CORE_UTILIZATION is 42.0 x 4,167 / 4,246 =
41.2, and the aspect ratio grows with the area (0.691 x 4,246 / 4,167 =
0.704), which keeps the 78 um width. The partition laid out so (run
port-route-3, 14 threads, with its ECO rounds) is 80.254 x 57.091 um
(4,581.8 um2) and 58.04% utilized.

The top's height is the sum of the south margin, the partition, the middle
channel, the SRAM row, the north region and the north margin. With the new
partition this is 4.32 + 56.06 + 10.8 + 84 + 36 + 1.08 = 192.3 um, still
below the 197.5 um that the 1.7:1 ratio sets for the die width of four
partition pitches (4 x (80.23 + 3) + 2.88 = 335.8 um). The die is therefore
about 335.8 x 197.5 um (66,300 um2), and the north region takes the remaining
41 um. With the 57.09 um partition of port-route-3 the height is 193.3 um,
the die width rounds to the same 336.1 um, and the north region gives up
the 1.03 um. Since RTL freeze these areas are goals of the sign-off
configurations, with die_area_um2 at most 66,520 um2 for the top (336.1 x
197.9 um as laid out) and 4,590 um2 for the partition (80.254 x 57.091 um;
4,500 um2 for the 80.231 x 56.058 um of port-eco-4). The configurations
thus hold each level to its outline, which is tighter than the
specification's limits of 67,000 um2 and 4,600 um2.

9 Hold-buffer budget
====================

9.1 Budget and measured share
-----------------------------

Hold buffers must take less than 8% of the standard-cell area in each
partition, and less than 10% at the top and in total, where the total is the
top with its four partitions. The area counts every standard cell with taps,
but no fill or decap. A hold buffer is a cell that the flow's hold repair
inserted (named ``hold*``) or a delay cell of the partition's hold ECO
(``eco_hold*``). The table gives the share measured by ``make metrics``
(``scripts/hold_buffers.tcl``) on the routed databases of the runs named.

==========  ======  ========  ==============================================
Level       Budget  Measured  Run
==========  ======  ========  ==============================================
sarod_port  < 8%    7.97%     port-eco-5 (port-eco-4 and release-1: 7.86%)
sarod_ckpt  < 10%   7.93%     top-route-9, on port-eco-5's views
total       < 10%   7.95%     top-route-9, four port-eco-5 copies
==========  ======  ========  ==============================================

9.2 Split by cause
------------------

Each buffer is traced forward to the endpoints that it delays and back to
the registers and ports that launch into it. The classes are listed below,
and a buffer that serves several classes is counted once, in the first that
applies. The first three classes are the split that the requirements ask for.

============  ============================================================
Class         Endpoints of the buffer
============  ============================================================
SRAM input    an SRAM input pin
cross-domain  launched by a register of another clock tree, since one test
              clock times all trees together in shift
scan shift    a flop SI pin, a partition scan_in pin or a scan_out port
link input    launched by the link receive ports (rx_flit, rx_type)
port input    launched by any other input port except a reset
reset         launched by a reset port
boundary      one clock tree, through a partition pin
same clock    one clock tree, register to register
output port   an output port other than scan_out
============  ============================================================

The table gives each class as area in um2 and as a share of the level's
standard-cell area (2,482.67 um2 in the partition, 7,716.84 um2 at the top
and 17,647.52 um2 in total), from the runs of section 9.1.

============  ===============  ===============  =================
Class         sarod_port       sarod_ckpt       total
============  ===============  ===============  =================
SRAM input    0                24.70 (0.32%)    24.70 (0.14%)
cross-domain  112.25 (4.52%)   0.15 (0.00%)     449.15 (2.55%)
scan shift    65.13 (2.62%)    36.48 (0.47%)    296.99 (1.68%)
link input    11.08 (0.45%)    364.79 (4.73%)   409.11 (2.32%)
port input    6.56 (0.26%)     127.14 (1.65%)   153.38 (0.87%)
reset         0                0.73 (0.01%)     0.73 (0.00%)
boundary      0                3.13 (0.04%)     3.13 (0.02%)
same clock    0                0.36 (0.00%)     0.36 (0.00%)
output port   0                0                0
all           195.02 (7.86%)   557.48 (7.22%)   1,337.57 (7.58%)
============  ===============  ===============  =================

After a new run, ``make metrics`` prints both tables, and its figures and
the run's name replace the rows above.

9.3 Causes
----------

The causes were traced on top-route-3. The partition's share is mostly the
crossing buffer's read paths, which are timed from ``rx_clk`` to
``core_clk`` in shift (section 4.3), and its scan chains. The top's share
is mostly input ports.

The link inputs take 5,004 buffers at the top, about 9.6 on each of the 130
receive pins of every partition. The top's constraints give these ports a
minimum input delay of 0 against ``rx_clkN``. The ``rx_clkN`` trees at the
top end at the partitions' clock pins, so no top register gives an arrival
to refer the delay to, and it counts from the ideal edge at the port. The
partition's link registers are clocked 243.6 to 272.1 ps later at SS and
133.9 to 152.3 ps later at FF (clock report on top-route-3), so each bit
needs that delay less its own wire. The flow's hold repair after the clock
tree started at -148.4 ps (``u_port3/rx_flit[28]``) and placed these
buffers. The class would shrink if the link interface stated a hold time of
the PCS data after ``rx_clkN`` at the block's pins. Inside the partition the
same ports take 146 buffers against its own constraints, which refer to its
mean ``rx_clk`` arrival.

The other input ports take 1,607 buffers at the top. Their minimum input
delay of 0 is referred to the register nearest the mean arrival of their
clock (``u_log0.u_out.fifo[1][42]`` for ``core_clk`` and
``u_regs.axi_rresp[1]`` for ``cfg_clk`` in the flow's written constraints).
Input paths are short, so a capture register clocked at or after that
reference needs delay for the 8 ps hold uncertainty and its own hold time.
The fabric_in streams take 1,298 of these buffers (94.62 um2), 991 of them
from the repair at the fast corner alone, which started at -14.8 ps
(``u_send3.skid_data[128]``). AXI takes 232 (16.91 um2), mostly from the
shift-mode repair. The command, freeze, ``txN_ready`` and
``fabric_outN_ready`` inputs take the other 77. In the partition the class
holds 90 buffers on the core-side inputs from the top's registers
(``send_data``, ``expect_epoch``, ``marker_epoch``, ``board_id``).

The boundary class holds 519 buffers between the partitions'
``deliver_data`` outputs and the write buffers of log_ctrl, with
``core_clk`` at both ends. They were counted as cross-domain until the
script took each partition pin's clock from the partition's own database,
since the partition's instance carries both of its clocks at every pin.
The top's cross-domain share thus fell from 0.52% to one buffer between
``core_clk`` and ``cfg_clk``.

The reset class holds 9 buffers from ``rst_cfg_n`` to its synchronizer,
placed by the shift-mode repair, where the reset ports keep their hold
check (it started at -132.9 ps at ``u_rst_cfg.stage1``). Only 3 buffers lie
on register-to-register paths of one tree, and the skew of the ``core_clk``
tree costs almost no hold area by itself. No buffer reaches an output port
at either level.

On top-route-6 two top classes changed with the new tree. The boundary
class fell from 37.84 to 3.13 um2, since the partitions' registers now come
after the log control's at every corner. The SRAM-input class grew from
3.94 to 24.70 um2 (332 buffers), since several SRAM taps lag their
launching registers at FF (the taps are fitted at SS alone).

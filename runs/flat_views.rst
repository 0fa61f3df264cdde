.. ============================================================================
.. flat_views.rst : flat timing against the partition views, path by path
.. ============================================================================

=========================================
Flat timing against the partition views
=========================================

1 Runs compared
===============

The top of top-route-3 was timed twice. The flat run of ``make flat-timing``
read both netlists with the SPEF of every copy of the partition. Sign-off read
the top on the partition's Liberty views of port-eco-4, one view for each
corner and the same view for both modes. The two disagreed in both directions.
The table gives their worst figures.

=====  =========  =======  ========
Mode   Check      Flat ps  Views ps
=====  =========  =======  ========
func   setup, SS  -47.2    -40.4
func   hold, SS   +26.6    -21.9
func   hold, FF   -13.1    -13.5
shift  hold, SS   -35.3    +33.4
shift  hold, TT   -38.1    +9.6
shift  hold, FF   -39.8    -13.1
=====  =========  =======  ========

The flat reports of top-route-3 were read as they stand, and flat timing of
the top was not run again. The views side was timed in run flat-views-1, one
openroad session per mode and corner on the sign-off layout of top-route-3
with the sign-off SPEF, the kit's libraries, the port-eco-4 views and the
committed SDC. These sessions gave sign-off's worst figures to 0.2 ps (func
-40.4 and -21.9 at SS, -17.1 at TT, -13.5 at FF, shift +33.2, +9.6 and
-13.1) and then timed each of the flat run's worst paths on the views.
Sessions of the partition alone, with the views' SDC and set input edges,
split the differences of single paths. None of these sessions is part of
the repository, and their outputs are in ``build/flat_cmp``.

2 Path by path
==============

The table lists the worst flat paths of each mode and corner, with paths
that differ only in their bit or partition merged into one row. A path that
starts and ends inside one partition has no counterpart on the views, which
is marked "internal". "None" means that the views hold no arc for the path,
and "not listed" that the path is not among the flat run's reported paths.
The column "New view" gives run flat-views-2, on the view that the changed
``flow/port/views.tcl`` writes (section 4). The causes are numbered as in
section 3.

=============  =====================================================  ==========  ========  ========  =============
Check          Path                                                   Flat ps     Views ps  New view  Cause
=============  =====================================================  ==========  ========  ========  =============
func SS setup  u_port3 deliver_valid to u_log3 in_ready               -47.2       -40.4     -40.4     3.2
func SS setup  u_port3 deliver_valid to u_log3 buffer_wptr            -38.3       -31.5     -31.5     3.2
func SS setup  u_port0 deliver_valid to u_log0 ram_address[6], [4]    -33.4       -25.5     -25.5     3.2
func SS setup  scan_in[4] to u_port2 skid_epoch[6] (SI)               -46.1       +45.2     +45.2     3.1, 3.2, 3.3
func SS setup  scan_in[2] to u_port1 skid_epoch[6] (SI)               -34.3       +72.1     +72.1     3.1, 3.2, 3.3
func SS setup  scan_in[6] to u_port3 skid_epoch[6] (SI)               -32.5       +77.9     +77.9     3.1, 3.2, 3.3
func SS setup  fabric_in2_valid to u_send2 send_data (five bits)      -37.9       -11.5     -11.5     3.1
func SS setup  rx1_flit[56] to u_port1 word_data[56]                  +47.1       +341.6    +341.6    3.1
func SS hold   FIFO entry to FIFO entry, rx_clk, four partitions      +26.6       internal  internal  3.7
func SS hold   scan_in[3] to u_port1 read_sync meta (SI)              +257.3      -21.9     -21.9     3.1, 3.2
func TT hold   u_log1 ram_write_data[27] to buffer_data[1][27]        +9.6        +9.6      +9.6      none
func TT hold   u_log0 ram_address[19] to SRAM                         +10.4       +10.4     +10.4     none
func TT hold   FIFO entry to FIFO entry, rx_clk, four partitions      +11.6       internal  internal  3.7
func FF hold   u_log0 ram_address[19] to SRAM, and 11 more top paths  -13.1       -13.1     -13.1     none
func FF hold   u_port1 deliver_data[55] to u_log1 ram_write_data[55]  +0.9        +8.5      +8.5      3.3
func FF hold   u_send0 send_data[23] to u_port0 skid_data[23]         +2.8        -2.6      -2.6      3.2
func FF hold   scan_in[3] to u_port1 (SI)                             not listed  -13.5     -13.5     3.1, 3.2
shift SS hold  rst_core_n to u_port0 reset synchronizer, removal      -35.3       none      -53.6     3.5
shift SS hold  rst_rx0_n to u_port0 rx_alive meta, test-mode bypass   -7.3        none      +124.2    3.5
shift SS hold  FIFO entry to FIFO entry, four partitions              +26.6       internal  internal  3.7
shift TT hold  rst_core_n to u_port0 reset synchronizer, removal      -38.1       none      -49.4     3.5
shift TT hold  rst_rx0_n to u_port0 rx_alive meta, test-mode bypass   -28.4       none      +94.8     3.5
shift TT hold  rst_rx3_n to u_port3 rx_alive meta, test-mode bypass   +8.6        none      +94.7     3.5
shift FF hold  rst_rx0_n to u_port0 rx_alive meta, test-mode bypass   -39.8       none      +80.7     3.5
shift FF hold  rst_core_n to u_port0 reset synchronizer, removal      -38.1       none      -44.7     3.5
shift FF hold  u_port0 FIFO entry words to rd_data, rx to core        -15.2       internal  internal  3.6
shift FF hold  u_log0 ram_address[19] to SRAM                         -13.1       -13.1     -13.1     none
=============  =====================================================  ==========  ========  ========  =============

Paths between top registers and the SRAMs agree to 0.1 ps, so the top's own
cells, wires and SRAM model are timed alike on both sides. Every difference
comes from the partition boundary.

3 Causes
========

3.1 Reference of the port budgets
---------------------------------

Every port budget counts from the register nearest the mean clock arrival
(``at_mean_arrival``). On the views the registers inside the partitions are
hidden, so the mean is taken over the top's registers alone. In the flat
session the partition's registers are counted too. For core_clk at SS the
flat reference is ``u_port2/u_fifo.rd_data[49]`` at 424.0 ps and the views'
is ``u_log2.u_ctrl.buffer_data[1][59]`` at 397.6 ps, so every core_clk port
path is 26.4 ps worse flat (the fabric_in2_valid rows). The shift reference
differs by 20.0 ps at SS.

No register of rx_clk0 to rx_clk3 lies outside the partitions. On the views
the link receive inputs and the odd scan inputs are therefore timed from the
ideal clock edge at the port, and flat from the partition's own registers,
240 ps (early) to 284 ps (late) after the edge at SS. Setup of rx1_flit[56]
is +341.6 ps on the views and +47.1 ps flat, and hold of scan_in[3] is
-21.9 ps on the views and +257.3 ps flat. The nine hold buffers on each link
receive input (4.75% of the top's cell area) were added against the views'
ideal edge, and they take about 190 ps of the flat setup margin.

3.2 Ideal input and clock edges in the view
-------------------------------------------

``write_timing_model`` gives each setup and hold check a single value, taken
at the input edge of the session that writes it. The views are written
without drivers, so every pin, the clock pins included, has an ideal edge.
At the top the same pins see slow edges. The table gives the edges that the
top delivers at SS, the slowest and fastest over the four partitions.

============  ==========  ==========
Input         Slowest ps  Fastest ps
============  ==========  ==========
core_clk      24.6        16.1
rx_clk        48.7        41.0
rx_flit       23.9        11.0
scan_in       315.5       23.7
send_data     478.5       109.7
expect_epoch  561.5       105.5
board_id      471.9       132.4
rst_core_n    210.2       25.1
============  ==========  ==========

A session of the partition alone timed scan_in[0] to ``u_send.skid_epoch[6]``
at several input edges. From 0 to 171 ps the setup arrival grows by 55.6 ps,
and from 0 to 250 ps the hold arrival of scan_in[1] grows by 64.3 ps. The view
is therefore optimistic for setup and pessimistic for hold wherever the edge
is slow. On the clock pin, the 24.6 ps core_clk edge lengthens the view's
deliver_valid arc from 393.3 ps to 402.7 ps at SS, which is most of the 6.8 ps
between the flat and views figures of the deliver_valid rows.

3.3 Nominal checks and one delay per output
-------------------------------------------

``write_timing_model`` sets the SDC's derates aside while it measures, so the
view is nominal. At the top the 5% cell derate reaches the view's delay arcs
but not its check arcs. The setup value of scan_in[0] is 0.9 ps in the view.
The same path in the partition alone gives 53.8 ps without derates and
70.5 ps with them at a 171 ps edge, so 16.7 ps of the difference is the
missing variation and 52.9 ps the edge. With the 26.4 ps of section 3.1,
less 4.8 ps that the top's clock edge adds to the capture clock inside, this
accounts for the whole 91.3 ps between the views (+45.2 ps) and flat
(-46.1 ps) on that path.

Each clock-to-output arc of the view holds one delay table, taken from the
slowest path, and the top uses it for hold as well. At FF deliver_data[55]
leaves the view 153.5 ps after its core_clk pin and the partition 144.0 ps
after it in the flat session, so that hold path is 7.6 ps better on the
views.

3.4 No slew limit at the view's input pins
------------------------------------------

The views declare no max_transition on their inputs. Neither the top's
repair nor sign-off's electrical check sees the edges of section 3.2 against
the 320 ps limit of the cells inside. Flat timing reports 170 such pins at SS,
60 at TT and 29 at FF, and sign-off none.

3.5 Reset arcs
--------------

The views are written from the partition's func SDC, in which both resets
have no hold relation. The top's shift mode times the resets as scan inputs
(test_mode takes them past the synchronizers), so on the views it finds no
arc at all. Flat timing finds two kinds of path into u_port0, which lies
furthest from the core_clk entry (its synchronizer flops are clocked at
541.4 ps at SS, against a port reference of 363.5 ps). The first is the
removal check of the reset synchronizer's own flops. The second runs through
the test-mode bypass into ``u_fifo.u_rx_alive.meta``, a path that exists only
with test_mode high.

3.6 Test clock skew inside u_port0
----------------------------------

The partition's shift SDC gives core_clk a source latency of 222 ps at FF,
its estimate of the top's trunk, and times the rx to core paths of the
crossing buffer against it. At the top u_port0's core_clk pin is reached at
247.5 ps (late) and its rx_clk pin at 11.8 ps (early), 235.7 ps apart with
the derates on the top's trunk, which a source latency does not get. The
path ``u_fifo.g_entry[13].entry_word[14]`` to ``u_fifo.rd_data[14]`` has
+2.6 ps in the partition's own sign-off and -15.2 ps flat. The other three
partitions are nearer the entry and meet hold.

3.7 Causes looked for and not found
-----------------------------------

- Boundary wires. The arrival at the partition pin is the same on both sides
  (149.7 ps and 149.8 ps after the input delay on scan_in[4]), and the wire
  from the pin to the first cell inside is short.
- Driving cells. The view's SDC leaves out the partition's drivers, and the
  top's driving cell applies at the top's ports on both sides.
- Paths inside one partition. The views do not hold them, and the partition's
  own sign-off times them (worst func hold at SS +14.3 ps, flat +26.6 ps).

4 Fix made
==========

``flow/port/views.tcl`` now keeps the hold and removal arcs of both resets in
the view (cause 3.5), and writes on each input pin the tightest max_transition
among the cells that the pin's net drives (cause 3.4). The func SDC still
sets test_mode to 0, so the bypass path of section 3.5 stays out of the view.
Writing the view with the scan controls free would bring it in, but on
top-route-3 it also made rst_core_n fail the 888 ps reset bound in func at SS
(-42.8 ps into u_port3, -21.4 ps into u_port2) through that same bypass,
which does not exist in func. The table gives run flat-views-2, which timed
the top on views rebuilt from port-eco-4 into ``build/flat_cmp/views``.

======================================  ===============  ========  =====
Figure                                  port-eco-4 view  New view  Flat
======================================  ===============  ========  =====
func setup, SS                          -40.4            -40.4     -47.2
func hold, SS                           -21.9            -21.9     +26.6
func hold, TT                           -17.1            -17.1     +9.6
func hold, FF                           -13.5            -13.5     -13.1
shift hold, SS                          +33.2            -53.6     -35.3
shift hold, TT                          +9.6             -49.4     -38.1
shift hold, FF                          -13.1            -44.7     -39.8
partition pins over the slew limit, SS  0                160       170
partition pins over the slew limit, TT  0                54        60
partition pins over the slew limit, FF  0                21        29
======================================  ===============  ========  =====

Func timing is unchanged at every corner. The reset removal paths are now
seen, 6.6 to 18.3 ps more pessimistic than flat because the view takes them
at an ideal edge. Each corner's view takes about 30 s on one thread.

5 Proposed, not made
====================

- Input edges (cause 3.2). A view written with each pin's slowest edge for
  setup and fastest for hold, over the four partitions as measured on
  top-route-3, was tried in run flat-views-edges. Setup on it is -49.9 ps for
  deliver_valid (flat -47.2), -21.2 ps for scan_in[4] (flat -46.1) and
  +5.7 ps for scan_in[2] (flat -34.3). What remains is causes 3.1 and 3.3.
  Hold grows more pessimistic (scan_in[3] -31.1 ps), because one view serves
  four partitions with different edges. The edges come from the top's own
  layout, so such a view must be written again after each top route, and it
  is not made here. The alternative is a limit on the edge at every partition
  pin that the top must meet, with the view written at that limit.
- Variation on checks (cause 3.3). The view cannot carry it. A top-level
  margin of 5% of the partition's insertion and input path (about 15 ps at
  SS) on its pins would cover it.
- Port budget reference (cause 3.1). The top's rx budgets need a reference
  inside the partitions, which the views hide. Until the mean can count a
  view's clock tree latency, sign-off times the link receive inputs from the
  ideal edge.
- Test-mode reset bypass (cause 3.5). The path can be held in the partition
  instead, with its shift SDC timing the reset's hold against scan_clk_core.
  This needs a new partition ECO.
- Test clock skew (cause 3.6). The shift SDC's core_clk arrival at FF would
  be raised to the measured 236 ps with a margin. This also needs a new
  partition ECO.

6 Not checked
=============

Flat timing of the top was not run on the new view, since the top's netlist
and SPEF were being rebuilt. The top's flow SDC keeps the func reset
exception, so its hold repair will not buffer the reset paths that the new
view shows in shift. Edges were measured at SS and FF only.

7 Run top-route-9
=================

``make flat-timing`` on top-route-9 (the top on port-eco-5's views,
commit 6f2948d) against sign-off on the views, path by path. The figures
are ps; "views" is the sign-off run's slack at the same endpoint.

=============  ========================================================  =======  =======
Check          Path                                                      Flat     Views
=============  ========================================================  =======  =======
func SS setup  u_regs.board_id[7] (cfg_clk) to u_port3 board_number      -77.2    +9.1
func SS setup  u_regs.board_id[3] to u_port3 board_number                -56.1    +20.8
func SS setup  u_regs.board_id[7] to u_port2 board_number                -50.7    +33.5
func FF hold   u_port0 FIFO entry to FIFO entry (internal)               +2.6     internal
shift FF hold  fabric_in1_data[73] to u_send1.skid_data[73]              -5.5     +5.8
shift FF hold  fabric_in1_data[66] to u_send1.send_data[66]              -5.3     +6.0
shift FF hold  axi_wdata[2] to u_regs.write_data[2]                      -4.9     +6.5
=============  ========================================================  =======  =======

The board_id paths run from a cfg_clk register across the die, through an
INVx3, a BUFx6f and a BUFx2 of the placement repair with edges of 148 to
234 ps at SS, into two delay cells that the partition's own hold repair put on
its ``board_id`` input (``hold3106``, HB4xp67, and ``hold1708``, HB2xp67),
since the partition's constraints give that input a minimum delay of 0
from the partition's reference register. Flat, with the 210 ps edge that
the top delivers at the pin, the two cells take 147.9 and 54.1 ps; the view
was characterized at an ideal edge (cause 3.2). A fix at the cause gives
the partition's static inputs (``board_id``, ``port_id``) the minimum delay
that the top guarantees, so that the partition needs no delay cells on
them, or limits the edge at those pins at the top; both need the partition
laid out again and are not made.

The shift hold misses are top-only paths between two top ports' input
delays and top registers. Their port budgets count from the register
nearest the mean clock arrival (cause 3.1): in the flat session that mean
takes in the partitions' registers too, and the reference at FF is
``u_port0/u_send.skid_data[25]``, clocked at 267.0 ps, where sign-off's is
``u_log1.u_ctrl.buffer_data[0][24]`` at 278.4 ps. The input data thus
starts 11.4 ps earlier flat, which is the whole difference (11.3 ps on
fabric_in1_data[73]). func hold now passes flat at every corner (+2.6
ps at FF, inside a partition, as in the partition's own sign-off at +2.3
ps), and so do the paths across the partition pins that top-route-8 missed
flat (``deliver_data`` into the log control, ``tx_ready`` into the
partitions), after the routed hold stage's 14 ps boundary margin.

.. ============================================================================
.. views.rst : hand-off views of both levels and their read-back
.. ============================================================================

============================
Hand-off views and read-back
============================

1 Run
=====

Run views-1 is ``make views`` from an empty ``build/views`` on commit
db572d0 with the views scripts added. It read the partition's database of
port-eco-4 (``eco2/6_final.odb``, signed off) and the top's database of
top-route-3 (``base/6_final.odb``, not signed off). It took 418 s with at
most three single-thread sessions side by side (42 openroad, sta and KLayout
sessions in all). A second ``make views`` on the same inputs rebuilt nothing
and took 3 s. Every view was built and read back, and ``make views-cases``
saw each read-back reject its bad input from ``tests/cases``.

Run views-2 built the views again on the top's database of top-route-4 and
on the partition's views with the resets' arcs (commit c40a752), in 656 s
with three sessions side by side. Every view was built and read back, with
2,291 top pins and 584 partition pins, clock insertion as on the databases,
and no SDC warning or unconstrained endpoint. The hand-off SDC gives the
same worst slack as sign-off: func setup -44.3 ps at SS, hold -30.8 ps at
FF and -7.2 ps at TT.

Run views-3 built the top's views again on top-route-6's database, in 422
s with three sessions side by side. Its first pass ran beside the sign-off
run and stopped at the one step that needs that run's report (the netlist
must be sign-off's, with lvs passed), after every other view had been built
and read back. A second ``make views`` after the sign-off run rebuilt
nothing else and passed in 8 s. The hand-off SDC gives the same worst
slack as sign-off: func setup -43.0 ps at SS, hold -14.5 ps at FF and -0.3
ps at TT.

Run release-1 built and read back every view of both levels again inside
``make signoff`` from a clean checkout (commit 16efc35), in 385 s with
three sessions side by side, on databases byte-equal to port-eco-4's and
top-route-6's. The hand-off SDC gave func setup 57.9 ps and hold -0.3 ps
at TT, as sign-off did.

The top is not signed off (sign-off verdict FAIL on slack and clocks, where
clocks failed only on a stale pending row), so its views come from the best
routed database and carry its open timing. Top figures rest on the partition's views and on the SRAM's
typical-only Liberty model, so they are estimates.

2 Partition views
=================

The table lists the partition's views in ``build/views/sarod_port``. Corners
are SS, TT and FF (slow, typical and fast in the file names).

==================  ===============================  ==============  ==========================================
View                File                             Read back by    Result
==================  ===============================  ==============  ==========================================
GDS                 sarod_port.gds                   KLayout         one cell, 80.231 x 56.058 um, 584 pin
                                                                     labels on M5 and VDD, VSS on M6, metal
                                                                     M1 to M6, the file that sign-off judged
LEF abstract        sarod_port.lef                   KLayout         586 pins, 321 north and 263 south on M5
                                                                     as in the database, VDD and VSS 10 M6
                                                                     straps each, obstructions M1 to M6
Liberty             sarod_port_{slow,typical,fast}   OpenSTA         584 pins, VDD and VSS as open inputs,
                    .lib                                             clock insertion equal to the database
Netlist             sarod_port.v                     sign-off lvs    byte-equal to sign-off's netlist of the
                                                                     same database, lvs pass on the same GDS
SPEF                sarod_port.spef                  OpenSTA         0 warnings in six sessions, equal to
                                                                     sign-off's extraction but the date line
SDC                 sarod_port_{func,shift}_         OpenSTA         0 unmatched names, 0 unconstrained
                    {slow,typical,fast}.sdc                          endpoints, 582 port slacks as with the
                                                                     project's constraints
==================  ===============================  ==============  ==========================================

3 Top views
===========

The table lists the top's views in ``build/views/sarod_ckpt``.

==================  ===============================  ==============  ==========================================
View                File                             Read back by    Result
==================  ===============================  ==============  ==========================================
GDS                 sarod_ckpt.gds                   KLayout         one cell, 336.096 x 197.91 um, 2,291 pin
                                                                     labels (2,109 on M5, 182 on M6), metal
                                                                     M1 to M9, no VDD or VSS label, the file
                                                                     that sign-off judged
LEF abstract        sarod_ckpt.lef                   KLayout         2,293 pins, 1,057 north, 1,052 south and
                                                                     182 west as in the database, VDD and VSS
                                                                     22 straps each on M8 and M9,
                                                                     obstructions M1 to M9
Liberty             sarod_ckpt_{slow,typical,fast}   OpenSTA         2,291 pins, clock insertion equal to the
                    .lib                                             database at every clock port
Netlist             sarod_ckpt.v                     sign-off lvs    byte-equal to sign-off's netlist of the
                                                                     same database, lvs pass on the same GDS
SPEF                sarod_ckpt.spef                  OpenSTA         0 warnings in six sessions, equal to
                                                                     sign-off's extraction but the date line
SDC                 sarod_ckpt_{func,shift}_         OpenSTA         0 unmatched names, 0 unconstrained
                    {slow,typical,fast}.sdc                          endpoints, 2,286 port slacks as with the
                                                                     project's constraints
==================  ===============================  ==============  ==========================================

The clock insertion in the top's Liberty is given below without derates,
from the clock port to the registers, SRAM pins and the partitions'
registers (rise edge, ps).

============  ===============  ===============  ===============
Clock         SS               TT               FF
============  ===============  ===============  ===============
core_clk      252.3 to 488.2   199.6 to 384.1   168.3 to 323.1
rx_clk0       205.8 to 248.1   150.3 to 182.5   118.3 to 145.4
============  ===============  ===============  ===============

The read-back of the hand-off SDC gave the worst slacks below, which equal
those of the project's constraints on the same database (ps).

=====================  ==========  ==========  ==========
Level, mode, slack     SS          TT          FF
=====================  ==========  ==========  ==========
partition func setup   +11.5       +108.1      +156.8
partition func hold    +14.3       +4.8        +1.3
partition shift hold   +14.3       +4.8        +1.3
top func setup         -40.4       +109.6      +162.7
top func hold          -21.9       -17.1       -13.5
top shift hold         -53.6       -49.4       -44.7
=====================  ==========  ==========  ==========

The top's shift hold reads the partition views of commit a0724d1, which keep
the resets' hold arcs, and not those that top-route-3's sign-off run read.
Its worst path is the reset synchronizer path into ``u_port0``.

4 Findings
==========

4.1 Clock insertion of the top's model
--------------------------------------

``write_timing_model`` writes each clock port's tree delay only up to the
pins of its sinks. The partitions' own insertion behind their clock pins is
left out, so each rx_clk port of the first model carried 0.55 ps at SS where
its registers sit 205.8 to 248.1 ps behind the port, and core_clk 320.2 ps
where the latest register sits at 488.2 ps. A chip tree builder balances a
macro by these values. ``flow/views/model.tcl`` now writes the clock tree
paths again with ``report_clock_latency -include_internal_latency`` on the
same session, and the read-back holds the file to that report.

==============================  =============  =============
rx_clk0 max insertion at SS     before         after
==============================  =============  =============
top Liberty                     0.55 ps        248.1 ps
==============================  =============  =============

4.2 Port delays as numbers
--------------------------

The project's constraints count port delays from a register's clock pin
(``-reference_pin``). The generator writes each as a number from the ideal
clock edge with that pin's arrival at the corner. Three effects of OpenSTA
had to be matched before the per-port comparison passed.

- The arrival holds the clock's source latency (cfg_clk's path to its
  divider gate, the partition's planned core_clk arrival in shift), which a
  numeric delay would count again. Each resolved delay is written with
  ``-source_latency_included``. Without it, the worst output hold at SS
  read -173.4 ps on cfg_clk outputs instead of +94.7 ps.
- On a numeric output delay of a generated clock, OpenSTA credits the path
  up to the clock's source pin as reconvergence pessimism (44.2 ps on
  cfg_clk at SS), which it does not with a reference pin. The generator
  takes that spread back on cfg_clk outputs. Before, 78 slacks of cfg_clk
  outputs were 44.2 ps better than with the project's constraints.
- In shift, OpenSTA passes no rising edge through a clock gate whose SE pin
  is constant 1. The shift SDC leaves those SE pins unknown
  (``set_logic_dc``), as the project's own shift sessions do. Without it
  1,950 partition endpoints and 267 top endpoints were unclocked.

4.3 Endpoints that check_setup lists
------------------------------------

``check_setup -unconstrained_endpoints`` lists endpoints whose hold is cut
on purpose: the eight partition reset pins at the top in func, and three
reset synchronizer flops of the partition in shift. Each has a setup bound
(``set_max_delay``), which the read-back requires. It also lists the clock
gates' SE pins left unknown in shift (15 in the partition, 1 at the top),
which the constant test controls drive. Any other listed endpoint fails the
read-back.

5 Not checked and open
======================

- The netlist is read back by sign-off's lvs, which holds the GDS to the
  database, and by byte equality with sign-off's netlist of that database.
  No device-level comparison exists for ASAP7.
- The top's GDS labels its 2,291 signal pins but not VDD and VSS. Its
  supply pins exist only in the LEF abstract (M8 and M9 straps).
- The SPEF is one extraction. The kit's rules hold one model, so it serves
  SS, TT and FF alike, as in sign-off.
- The partition's Liberty lists VDD and VSS as zero-capacitance inputs.
- The partition views of commit a0724d1 differ from those that top-route-3
  was built and signed off with (``build/flow/port/views``), in their hold
  arcs and slew limits. The top views are consistent with the new partition
  views; the top itself is not rebuilt on them yet.
- The top is not signed off, and its views carry its open timing (func
  setup -43.0 ps at SS, hold -14.5 ps at FF and -0.3 ps at TT, run
  top-route-6).

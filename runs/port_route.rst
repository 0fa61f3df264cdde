.. ============================================================================
.. port_route.rst : partition clock tree, routing and first sign-off
.. ============================================================================

==========================================
Partition clock tree, routing and sign-off
==========================================

1 Runs
======

The runs in this record are ``make port-route`` and ``make port-final``
with NUM_CORES=6, followed by ``signoff run`` on the routed partition.
port-route-1 used the outline of port-place-2 (79.95 x 47.21 um) and served
as the trial of the clock tree, routing and the whole sign-off. port-route-2
uses the outline derived from port-route-1 for 58% utilization.

2 Clock tree
============

The first clock tree trial stopped in hold repair after 2,392 buffers::

    [ERROR RSZ-0060] Max buffer count reached.

Its clock latency report read 194 ps of rx_clk skew. That figure mixes the
fast corner's early arrival with the slow corner's late arrival, since
``report_clock_latency`` in a session with both corners loaded reports the
extremes of both. Measured at each register clock pin at one corner, the
same tree had 268 to 312 ps of rx_clk insertion and 159 to 181 ps of
core_clk insertion at SS, well inside the 80 ps and 100 ps skew limits. The
tree builder puts the 15 entry clock gates on a macro tree and delays the
ungated registers with three buffers to match them.

The hold repair was then counted by endpoint before any buffer was added.

============================  ===========  ===========
Hold margin                   SI pins      D pins
============================  ===========  ===========
0 ps                          390          117
5 ps                          1,221        157
10 ps                         1,875        241
============================  ===========  ===========

The 10 ps margin of the first trial quadrupled the repaired scan paths. The
margin was set to 5 ps, which covers the 4 to 6 ps by which hold inside a
block reads worse in flat timing. The clock wire model was set to M5 (the
platform's 51 ohm/um is two and a half times the M4 to M6 wires that carry
the tree), and the entry gates were sized to ICGx4.

3 Shift-mode hold
=================

Replacing the functional clocks by the shift clocks in the same session
crashed OpenSTA, because input delays that refer to register pins are
deleted with their clocks::

    [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.

Shift hold is therefore repaired in a session of its own after the stock
step (``flow/port/cts_shift.tcl``), with the fast corner's core_clk arrival
of 222 ps.

port-route-1 was signed off with that step, and sign-off found 130 read
paths of the crossing buffer short in shift::

    fail hold/shift/SS: -0.18837 ns, u_fifo.g_entry[9].entry_word[11]$_DFF_P_/QN
         to u_fifo.rd_data[11]$_DFFE_PN_/D; 130 of 7170 endpoints miss

With test_mode at 1 the entry gates' SE pins are constant, and OpenSTA then
passes no rising edge through an ICG, so the flow's shift session saw the
1,950 entry flops as unclocked and did not repair their paths. Sign-off
times them. The shift session now leaves the SE pins unknown
(``set_logic_dc``), and found the same 130 endpoints at -154 ps before
repair. The flat timing script agreed with sign-off on port-route-1 (-188.4
ps and -21,237 ps of TNS at SS).

4 Outline
=========

port-route-1 reached 66.95% utilization after the tree, against the
specification's 58%. Its 480 clock buffers took 195 um2 and its hold
buffers 80 um2, so the growth from synthesis to the tree was 1.33 and not
the planned 1.15. A second outline at 43.5% reached 58.15% after the tree,
before the shift repair of section 3 added about 100 um2. The outline of
port-route-2 takes both into account: CORE_UTILIZATION 42.0 and an aspect
of 0.691 keep the 78 um core width under the port's SRAM column and give
4,198 um2 of core.

The repair chooses the largest delay cell it is given for every fix. With
HB1xp67 to HB4xp67 free, all 908 functional hold buffers were HB4 (93 um2),
against 1,019 HB2 (74 um2) with HB1 and HB2 only. The functional repair
therefore has HB1 and HB2, and the shift repair, whose fixes are 100 to
190 ps, has HB1 to HB4.

The table compares the databases after the tree (``scripts/utilization.tcl``
and ``scripts/hold_buffers.tcl``).

==================  =============  =============  =============
Figure              port-route-1   43.5%, HB1-4   port-route-2
==================  =============  =============  =============
Core um2            3,513.5        4,053.5        4,198
Utilization         66.95%         58.91%         58.33%
Hold buffers        1,092          1,887          1,908
Hold area           3.38%          7.78%          6.86%
Cross-domain        46             977            980
==================  =============  =============  =============

5 port-route-1 results
======================

The flow's final report on port-route-1 gave a setup WNS of +16.9 ps at SS
with no hold, slew, capacitance or fanout violation, and the detailed router
ended with no violation after 64 iterations. Sign-off failed gatesim (the bench fix below), record (no
row yet) and the shift hold of section 3. lvs traced the GDS's metal to the cells' pins, since the
kit has no LVS deck. The scan shift simulation passed on its final netlist
(chains of 1,450 and 2,128 flops).

Gate-level simulation failed from every random start. The bench counted a
transfer at the first edge of the start-up reset, before the registers had
any defined state, and held the resets low from time zero, so the
synchronizers' asynchronous clear saw no edge and AXI ``bvalid`` stayed high
through the cfg reset::

    BENCH FAIL AXI ready or valid high during the cfg reset (aw 0 w 0 ar 0 b 1 r 0)

The resets now fall 10 ps after time zero and nothing before the first
reset edge counts. gatesim then passed 20 of 20 on the synthesized and final
netlists.

6 port-route-2 results
======================

``signoff run signoff/sarod_port.toml`` on port-route-2 passed 25 checks
and failed slack on shift hold only, which stands in signoff/pending. The
worst path of each report is in ``sarod_port_paths.txt``
(``scripts/path_excerpts.sh``).

===========================  ==========================================
Figure                       port-route-2
===========================  ==========================================
Outline                      80.23 x 56.06 um
Utilization, routed          58.50%
Hold buffers                 6.92% (cross-domain 3.55%, scan 2.65%)
Setup at SS, func            +11.1 ps (u_fifo.read_select to rd_data)
Hold, func, FF               +1.3 ps
Hold, shift, SS / TT / FF    -24.3 / -37.7 / -47.2 ps (13 / 66 / 107)
rx_clk at SS                 241 to 270 ps, skew 28.8 ps
core_clk at SS               163 to 180 ps, skew 16.9 ps
===========================  ==========================================

The flow's shift session left these read paths at +5 ps at FF with
placement wires. Why the routed figures are 50 ps lower was not found in
this pass. The endpoints close func setup through ``u_fifo.read_select``
with 11 ps to spare, so delay added at the rd_data pins would break func
timing, and the fix must add it on the entry side of the read multiplexer.
Flat timing of the routed partition alone (``scripts/flat_sta.tcl``) gave
the same figures as sign-off in every mode and corner.

7 port-eco-1: shift-hold ECO on the routed partition
====================================================

``make port-eco`` (``flow/port/eco_hold.tcl``, commit 2c8c24b) on the
routed database of port-route-2, in the flow variant ``eco``. Three
sessions, each with one mode and one corner loaded:

- cone, shift at FF: 107 failing endpoints, 2,605 pins in their fan-in
  with hold slack under 8 ps.
- setup, func at SS: setup slack at each of those pins. The failing rd_data
  pins had 22 to 150 ps (median 101 ps) through read_select, so most of the
  delay could go on the endpoint itself.
- insert, shift at FF: a delay cell where the func setup slack at SS pays
  for it, counting a cell's SS delay as 2.2 times its FF delay, on the
  endpoint first and on the multiplexer's inputs where the endpoint cannot.
  217 cells (HB1 117, HB2 21, HB3 24, HB4 55); the worst shift hold at FF
  rose from -47.25 ps to +0.32 ps before routing.

Routing. Routing only the touched nets and the nets of their neighbours
stopped twice in detailed routing's third iteration::

    [ERROR DRT-1231] Pin u_fifo.g_entry\[1\].entry_word\[91\]$_DFF_P_/SI does not have access point

once with the new cells abutted and once with a site of padding beside
them and that pin's net routed again: the kept wires of other nets covered
the pin's access points. The stage now destroys every signal and clock
wire and routes the partition again from the global routes of the routed
database: 4,246, 543, 349, 7, 2, 2 and 0 violations, 48 minutes at 6
threads.

Figures from own sessions on the result (``6_final.odb`` with its
extracted SPEF, the same numbers as sign-off gave on port-route-2's
database), before sign-off:

===========================  ================  ================
Figure                       port-route-2      port-eco-1
===========================  ================  ================
Hold, shift, FF              -47.25 ps (107)   -0.26 ps (1)
Hold, shift, TT              -37.7 ps (66)     +4.39 ps
Hold, shift, SS              -24.3 ps (13)     +13.98 ps
Setup, func, SS              +11.1 ps          -25.9 ps (4)
Hold buffers                 6.92%             7.53% (cross-domain 4.18%)
Utilization                  58.50%            58.88%
===========================  ================  ================

The four setup misses run from ``u_fifo.read_select[10]`` and ``[8]`` to
``rd_data[56]``, ``[46]``, ``[11]`` and ``[20]``. On ``rd_data[56]`` the
ECO put three cells at the endpoint, whose SS delays in place are 42.9,
106.5 and 37.9 ps, against the 33, 84 and 33 ps that the factor of 2.2
allowed: HB4 at SS is 2.8 times its FF delay at these loads and slews, and
the full reroute moved the rest of the path too. The next round keeps these
four bits' delay on the entry side of the multiplexer, and counts 2.8.

8 port-eco-2 to port-eco-4: the ECO in two rounds, signed off
=============================================================

``make port-eco2`` (``flow/port/port.mk``, ``port_eco_round``), commits
6fe85c5 to 7327cef, router at 6 threads.

Round one, port-eco-2 (variant ``eco``, from port-route-2's routed
database). The same three sessions as port-eco-1, with a cell's SS delay
counted as 3.0 times its FF delay (sign-off's paths in port-eco-1 showed 2.8
to 2.9 in place). 382 delay cells (HB1 280, HB2 39, HB3 49, HB4 14), more
of them on the entry side of the read multiplexer and smaller ones at the
endpoints; 657 endpoints stayed under the 8 ps target because their func
setup could not pay. The whole partition was routed again from its guides:
4,306, 569, 290, 5, 2, 2 and 0 violations, 39 minutes. Sign-off (full run):
setup +11.5 ps at SS, hold -0.95 ps in shift at FF on one endpoint
(``u_fifo.g_entry[1].entry_word[68]`` to ``u_fifo.rd_data[68]``), every
other check passed.

Round two, first form, port-eco-3 (stopped). One HB cell on that path and
only its nets routed again. The router stopped with DRT-1231 on a
neighbouring flop's SE pin, took that pin's net (the scan enable tree) as
well, and then stalled at 51 M1 and M2 spacing violations for five
iterations of four minutes each, so the run was stopped.

Round two, port-eco-4 (variant ``eco2``, from round one's database). The
LVT cells on the failing path are swapped for their RVT twins, which have
the same layout, so no wire changes: ``_11384_`` AND4x1 L to R gave +4.24
ps at FF, charged against the func setup at SS of its input and of the pin
after it (24.5 ps, of which 3.0 x 4.24 = 12.7 ps was spent). The flow's
final report and GDS then ran on the result.

Sign-off of port-eco-4 (``signoff run signoff/sarod_port.toml --record``):
**SIGNOFF PASS**, 26 checks passed, none failed or pending; a second run
with the die area goal of the plan (4,500 um2) added passed 27, the goal
among them (4,497.6 um2).

===========================  =========================================
Figure                       port-eco-4 (sign-off)
===========================  =========================================
Setup, func, SS              +11.5 ps (read_select to rd_data[101])
Setup, func, TT / FF         +108.1 ps / +156.8 ps
Setup, shift, SS             +396.9 ps
Hold, func and shift, FF     +1.3 ps (entry_word to entry_word, rx_clk)
Hold, func and shift, TT     +4.8 ps (send_data[122])
Hold, func and shift, SS     +14.3 ps (send_data[122])
DRC                          0 violations (13,202 markers in 15 rules
                             that stock blocks break, not judged)
LVS                          pass
IR drop                      0.34% (2.41 mV, VSS)
Gate-level simulation        pass (gatesim)
===========================  =========================================

Own scripts on port-eco-4 (``make metrics``): hold buffers 7.86% of
standard-cell area (cross-domain 4.52%, scan shift 2.62%, other 0.71%,
SRAM input 0), under the 8% limit; SLVT 0%; utilization 59.09%, which is
outside the script's band of 58% +/- 1 point, so ``utilization.tcl`` fails
(signoff/pending, key utilization). Scan shift: 2 of 2 chains.

9 port-route-3 and port-eco-5: the outline for 58%, at 14 threads
=================================================================

port-eco-4 is 59.09% utilized, outside the band of one point around the
specification's 58%, since the shift-hold ECO added more area than the
outline allowed for (design plan, section 6.2). For its 2,462 um2 at 58%
the core is 4,246 um2: CORE_UTILIZATION 41.2 in place of 42.0, and the
aspect ratio 0.704 in place of 0.691, so that the core keeps its width. The
partition's sessions that judge the ECO (``flow/port/eco_hold.tcl``) now
read the extracted wires before the SDC, as sign-off does (``runs/top_eco.rst``
section 7.1), and the flow and its ECO rounds run at 14 threads, since
``make signoff`` lays the partition out while nothing else runs.

The run (``make port-final``, ``port-eco``, ``port-eco2`` and
``port-views`` at 14 threads, in a checkout of its own, with the top's
routed stages running beside it at 14 threads, so its times are longer
than alone):

- Outline 80.254 x 57.091 um (4,581.8 um2, against the specification's
  4,600 um2); 14,101 cells and 2,458.5 um2 routed before the ECO, 57.37%.
- Detailed routing: 4,363, 490, 322, 3, 1, 1 and 0 violations, 80 minutes
  (6,275 s for ``make port-final``).
- ECO round one: shift hold at FF -83.4 ps on 97 endpoints before it (the
  crossing buffer's read paths, as in port-route-2's -47.2 ps); 453 delay
  cells; the reroute ended at 4,460, 503, 312, 6 and 0 violations (4,680 s
  for the round). Round two swapped one LVT cell for its RVT twin (240 s).
- Utilization after both rounds 58.04%, inside the band
  (``scripts/utilization.tcl``).

Sign-off's timing on its final database: setup at SS +0.9 ps in func
(``u_fifo.read_select[4]`` to ``rd_data[85]``, a crossing-buffer read path
that took delay cells; port-eco-4: +11.5 ps), +401.8 ps in shift; hold
+1.2 ps at FF in shift (``entry_word[10]`` to ``rd_data[10]``), +2.3 ps at
FF in func, +7.8 ps at TT and +18.0 ps at SS (``send_data`` inputs). The
ECO judges a delay cell's SS delay as 3.0 times its FF delay and keeps
10 ps of setup by that count, which sign-off reads at +0.9 ps on the worst
such path: the margin is thin. Section 9.1 gives the whole run.

9.1 Sign-off of port-eco-5
--------------------------

A first sign-off run (``--release -j 3``, beside the top's runs) failed
goals on the configuration's own die-area goal of 4,500 um2, which was
port-eco-4's outline, and record on the core area (4,285.7 um2 against
the recorded 4,201.3 um2); its coverage check stopped with an error after
one of its compile processes was stopped by mistake. The goal is now
4,590 um2, the new outline's (design plan, section 6.2; the
specification's limit is 4,600 um2). The second run, ``signoff run -j 10
--record``, on the same database, ended::

    SIGNOFF PASS sarod_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

drc 0 violations on 36 of 54 windows (13,517 markers in 14 rules that
stock blocks break, not judged), lvs pass, IR drop 0.33% on VDD (2.32 mV)
and 0.31% on VSS, gatesim 20 of 20, coverage and mutants pass; its
figures are in ``runs/signoff.csv``. The release bars were not run on it.
Own scripts on its final database: utilization 58.04% (pass), hold buffers
7.97% (cross-domain 4.79%, scan shift 2.56%, link input 0.46%, port input
0.16%; limit 8%), SLVT 0%, scan shift 2 of 2 chains.

The runs repeat exactly at the thread count, so ``make signoff`` at the
committed flow should rebuild port-eco-5 byte for byte; the top has not yet
been laid out on it, and its first layout on this outline will be that
run's.

10 port-route-4 and port-eco-6: routed under the short-edge rule
================================================================

The kit's technology LEF asks only 18 nm from a line end to a side on M2
and M3, and only where the end has a parallel neighbour; the design rule
manual (section 3.12, Table 3.12.1) asks 25 nm from an edge of 36 nm or
shorter to a longer one (S.2) and 27 to 31 nm between two such edges (S.3
to S.5). On port-eco-5, rebuilt at 9513a1a, the router had drawn 1,000 M3
S.2 gaps (worst 21.0 nm). From commit 8ec4d59 both levels read a copy of
the kit's file, written at run time by ``flow/common/tech_lef.py``, whose
M2 and M3 end-of-line rule asks 25 nm in front of every edge under 36.5
nm and 31 nm end to end, with or without a parallel neighbour. Nothing
else of the flow changed.

The run (``make port-final``, ``port-eco``, ``port-eco2`` and
``port-views`` at 14 threads at commit 8ec4d59, from an empty build
folder, alone on the machine, 22:29 to 23:04 UTC):

- Outline 80.254 x 57.091 um, as port-eco-5.
- Detailed routing: 4,588, 623, 441, 11, 2, 2 and 0 violations, 13
  minutes (port-route-3: 4,363 to 0 in seven iterations as well).
- ECO round one: 474 delay cells for the crossing buffer's shift hold
  (three rounds; the rest lack setup slack), the reroute 4,715, 686, 513,
  4 and 0 violations. Round two swapped two LVT cells for their RVT twins.
- The partition's views were written from its final database, each
  corner in a session of its own.

10.1 Sign-off of port-eco-6
---------------------------

``signoff run signoff/sarod_port.toml -j 3`` (23:06 to 00:25 UTC, beside
the top's layout) ended::

    SIGNOFF PASS sarod_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup at SS +0.4 ps in func (``u_fifo.read_select[4]`` to
``rd_data[85]``, the crossing-buffer read path of port-eco-5's +0.9 ps),
+401.7 ps in shift; hold +1.1 ps at FF in shift (``entry_word[57]`` to
``rd_data[57]``), +2.5 ps at FF in func, +8.2 ps at TT and +19.8 ps at SS
(``send_data[115]``). drc 0 violations on 36 of 54 windows (13,646
markers in 14 rules that stock blocks break, not judged), lvs pass, IR
drop 0.33% on VDD (2.32 mV) and 0.31% on VSS, power 7.04 mW, gatesim 24
of 24, coverage and mutants pass. Its record check compared every figure
with ``runs/signoff.csv`` (port-eco-5's row) and all lay within 2% (cell
area 2,467.9 um2, wire length 66,480 um), so the row was not written
again.

10.2 Whole-die checks
---------------------

On the final GDS (``build/flow/port/results/asap7/sarod_port/eco2``):

- ``scripts/short_edge_gaps.py``: 0 drawn gaps under their rule on M1 to
  M3 (PASS, 29 s). 3,620 gaps lie at the pads of the vias onto the kit's
  cell pins, all on M1 (S.2 1,068, worst 18.0 nm; S.4 1,875, worst 19.0
  nm; S.5 677, worst 20.0 nm), where the sign-off counts M1.S.2 and
  M1.S.4-5 as rules that stock blocks break; they are counted apart. The
  kit's cells alone show none.
- ``scripts/drc_full_die.py``: the flow's deck but ACTIVE.LUP.1 on the
  whole die in its tiled flat mode, 3 threads, 794 s: 0 markers in judged
  rules (PASS); 18,847 markers in 15 rules of the sign-off's set that
  stock blocks break, GATE.S.1's 11 at the abutment of BUFx2, FILLERxp5
  and INVx1 among them.

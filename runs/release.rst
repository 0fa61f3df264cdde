.. ============================================================================
.. release.rst : make signoff from a clean checkout, run release-1
.. ============================================================================

=================================
Run release-1: make signoff, 1.0
=================================

1 Run
=====

Run release-1 is ``make signoff`` (``scripts/signoff_all.sh``) on a fresh
clone of the repository with an empty build folder, on a machine with
nothing else of size running. The partition ran at 6 threads and the top at
14, the partition's sign-off at 4 workers and the top's at 12. The run
built both levels to GDS, ran the sign-off command and its release bars at
both levels, the project's own scripts and the hand-off views.

The first attempt, at commit 058f551 (started 09:52 UTC), stopped after
the routed partition (4,180 s). The second ECO round's input is the first
round's final database, which had no make rule, so make stopped on it, and
the partition's views were then written from the routed partition before
the ECO. That attempt was stopped during the top's placement. Commit
16efc35 makes the rounds in order. The run went on at that commit in the
same build folder, after the top's, sign-off's and the views' folders had
been removed, and make found the routed partition up to date. Its database
has the checksum of port-route-2's (``5_2_route``, sha1 e0f74d5b), because
the partition's flow repeats exactly at 6 threads. Release 1.0 is commit
16efc35.

The run repeats the signed-off partition and the best routed top exactly.
The partition's final database after both ECO rounds is byte-equal to
port-eco-4's. The top's floorplan, placement, tree and routed databases
are byte-equal to top-route-6's (global route: 721,931 um with no
overflow; detailed route: 19,199, 2,664, 1,615, 68, 3, 3 and 0
violations). The routed ECO found the same swap sets as in top-route-6 and
applied none.

2 Stage times
=============

The table gives each stage's start and duration from the run's stage log.
The partition's sign-off and release runs ran beside the top's layout, and
the project's own scripts beside the top's sign-off.

==========================  ========  ========  =====================================
Stage                       Start     Seconds   Result
==========================  ========  ========  =====================================
Partition to routed GDS     09:52     4,180     passed (first attempt, 058f551)
Partition ECO rounds        11:20     3,456     passed
Partition views             12:18     79        passed
Partition sign-off          12:19     3,023     SIGNOFF PASS
Partition release run       13:10     3,107     SIGNOFF PASS
Top synthesis               12:19     106       passed
Top layout                  12:21     8,758     passed (routed, 0 violations, GDS)
Top sign-off                14:47     2,402     SIGNOFF OPEN
Flat timing, clock report   14:47     1,579     clock report fails (skew)
Scan shift, four-state      15:13     204       passed
Metrics                     15:17     20        utilization fails
Views and their cases       15:27     408       passed
Top release run             15:27     2,000     SIGNOFF FAIL (slack, electrical)
==========================  ========  ========  =====================================

The top's layout split into synthesis and floorplan (4 minutes),
placement with its repair (17), the clock tree and its hold, shift and
removal sessions (35), global route with the three ECO rounds (15),
detailed route and fill (60), the routed ECO's three rounds with six
checks each (8) and the final report and GDS (9). From the empty build
folder to the top's sign-off verdict the stages on the critical path took
5 hours 16 minutes (4,180 + 3,456 + 79 + 106 + 8,758 + 2,402 s), within six
hours. The top's release run comes
after its plain run, since its record check compares with the figures
that the plain run writes, and adds 2,000 s, so the whole ``make
signoff`` took 5 hours 50 minutes on its critical path (the second
attempt ended at 16:01 UTC, exit 1, since the top is not signed off). The partition's layout takes 2 hours 7 minutes at 6
threads, and the top cannot start before the partition's views.

3 Verdicts
==========

The sign-off command's verdicts at both levels follow.

===========  ====================  ====================  ====================================
Level        Plain run             Release run           Not passed
===========  ====================  ====================  ====================================
sarod_port   SIGNOFF PASS, 28      SIGNOFF PASS, 28      none
sarod_ckpt   SIGNOFF OPEN, 28      SIGNOFF FAIL, 28      slack, electrical (pending list)
===========  ====================  ====================  ====================================

The partition is signed off. The top is not. Its release run failed slack
and electrical, since the release bars allow no pending row, and passed
the other 28 checks, record among them. In the plain run both its open
checks hold only items of the pending list (``signoff/pending``), and
nothing else failed.
Checks passed at the top include lock, placement, size, design, grid,
structure, crossings, equiv, parasitics, corners, lvs, macros, coverage,
bench, power, routing, gatesim, exceptions, clocks, constrained, sdc, ir,
rtl, mutants, drc, levels, goals and record.

4 Figures by level and mode
===========================

The table gives sign-off's worst slack per mode, with the count of failing
endpoints, and DRC and static IR drop per level.

===========  =====  ================================  ================================
Level        Mode   Setup at SS (failing endpoints)   Worst hold (failing endpoints)
===========  =====  ================================  ================================
sarod_port   func   +11.5 ps                          +1.3 ps at FF
sarod_port   shift  +396.9 ps                         +1.3 ps at FF
sarod_ckpt   func   -43.0 ps (167, TNS -1.733 ns)     -14.5 ps at FF (52), -0.3 at TT (3)
sarod_ckpt   shift  +3,076.7 ps                       -14.5 ps at FF (51), -0.3 at TT (3)
===========  =====  ================================  ================================

The drc check found 0 violations at both levels, on 36 of the partition's
54 windows and 136 of the top's 680 (13,202 and 114,608 markers in rules
that stock blocks break too, not judged). The lvs check passed at both
levels. Static IR drop was 0.34% on VDD and 0.34% on VSS in the partition
(limit 0.5%), and 1.28% on VDD and 1.47% on VSS at the top (limit 1.5%).
Every figure equals run top-route-6's and port-eco-4's, and the record
check found each within 2% of ``runs/signoff.csv``. Top figures rest on
the partition's views and the SRAM's typical-only model and are
estimates.

5 The project's own scripts
===========================

The project's scripts ran on the run's final databases with the results
below.

=============================  ==========================================================
Script                         Result
=============================  ==========================================================
Flat timing (both levels)      partition equals sign-off; top func setup -140.7 ps at SS,
                               hold -14.5 ps at FF in both modes, -0.3 (func) and -2.3 ps
                               (shift) at TT; no unclocked endpoint
Clock report                   fails: core_clk skew 146.9 ps at SS against 100 ps;
                               the partition passes
Scan shift                     passes: 2 of 2 partition chains, 11 of 11 top chains
Four-state check               passes in both runs; its two bad copies (no core reset,
                               no rx reset) fail as intended
Hold buffers                   partition 7.86%, top 7.22%, total 7.58%, within budget
SLVT share                     0%, passes
Utilization and channels       fails: partition 59.09% against 58% within one point;
                               top channels at most 10.830 um, passes
Views and their cases          every view of both levels built and read back in 385 s,
                               and each case rejected its bad input
Metrics cases, clock tests     not run by the stage (see below); by hand on the same
                               build, clock tests 3 of 3 and metrics cases 8 of 9
=============================  ==========================================================

At 16efc35 ``make flat-timing`` printed the flat figures and failed only
when a session could not run, so its slack was judged here and in the
pending list. Commit 5b3d5c5 added a slack verdict that fails on these
sessions (func setup -140.7 ps at SS, hold -14.5 ps at FF). The metrics stage ran ``make metrics metrics-cases clock-tests``
without -k, so make stopped after the utilization miss and left out the
cases and the clock tests. Run by hand afterwards on the same build, the
clock tests passed 3 of 3 and the metrics cases 8 of 9. The ninth,
``channel_wide``, saw the utilization script fail as intended, with a top
channel 14.830 um wide, but it expected the width of an earlier placement
(14.846 um) in the message. Later commits run each stage's make with -k and
match that case without the figure (9 of 9).

6 Open
======

Release 1.0 does not sign off the top. The partition is signed off, and
the top is open on the items of the pending list: func setup at SS
(-43.0 ps on 167 endpoints, from u_port3's deliver_valid into u_log3's log
control), hold at FF (-14.5 ps on u_log2's SRAM write data) and TT
(-0.3 ps), slew (52 pins at SS), core_clk skew across the hierarchy
(146.9 ps), flat timing (func setup -140.7 ps at SS) and the partition's
utilization (59.09%). The tree's placement wire model against extraction,
which places the partitions' registers about 27 ps late at SS, is traced
in ``top_route.rst`` section 10.5.

.. ============================================================================
.. release2.rst : make signoff from a clean checkout, run release-2
.. ============================================================================

=====================================
Run release-2: make signoff at a8d48df
=====================================

1 Run
=====

Run release-2 is ``make signoff`` (``scripts/signoff_all.sh``) on a fresh
clone of the repository at commit a8d48df, with an empty build folder,
started at 16:58 UTC at the beginning of a session. The partition and the
top ran at 14 threads, the partition's release run at 3 workers and the
top's sign-off at 12. The run built both levels to GDS, ran the sign-off
command and its release bars at both levels (the top's release run
follows its plain run once that passed), the project's own scripts and
the hand-off views.

Nothing else of size ran on the machine, except for one tree-stage trial
of the top (``make top-cts`` on a copy of the placed top, two threads at
the lowest scheduling priority, from 19:57 UTC) beside the top's detailed
routing, routed stages and sign-off. It did not touch the run's folders,
and the run's figures do not depend on the load, since every stage's
thread count is fixed; it slowed the top's layout somewhat (section 2).

The run repeats port-eco-5 and top-route-9. The partition's routed
database (``5_2_route``, sha1 f1acce60) and its final database after both
ECO rounds (sha1 abb5467c) are byte-equal to port-eco-5's. The top's
floorplan, placement, tree databases and the tree stage's clock delay file
are byte-equal to top-route-9's; from global routing on, the databases
differ in their bytes only, and the logs of global route, detailed route,
the routed hold stage and the final report are equal line for line apart
from times and folder names (the same wire length, violation counts,
slacks and cell counts).

2 Stage times
=============

The table gives each stage's start and duration from the run's stage log
(``build/signoff_logs/stages.txt``).

==========================  ========  ========  =========================================
Stage                       Start     Seconds   Result
==========================  ========  ========  =========================================
Partition to GDS, two ECOs  16:58     4,406     passed
Partition views             18:11     75        passed
Partition release run       18:12     3,801     SIGNOFF PASS, 28 passed
Top synthesis               18:12     100       passed
Top layout                  18:14     13,518    passed (routed, 0 violations, GDS)
Top sign-off                21:59     2,817     SIGNOFF PASS, 30 passed
Flat timing, clock report   21:59     1,733     fails (flat timing, core_clk skew)
Scan shift, four-state      22:28     386       passed
Metrics and their cases     22:35     89        passed
Top release run             22:46     3,049     SIGNOFF PASS, 30 passed
Views and their cases       22:46     640       passed (every view built and read back)
==========================  ========  ========  =========================================

From the empty build folder to the top's sign-off verdict the stages on
the critical path took 20,916 s, 5 hours 49 minutes (4,406 + 75 + 100 +
13,518 + 2,817 s), and the whole ``make signoff`` took 23,965 s, 6 hours 39 minutes, with
the top's release run after the plain one (it ended at 23:37 UTC, exit 1,
since the project's clock report and flat timing fail). The top's layout took 13,518 s here against 11,895 s
in top-route-9 alone on the machine: the partition's release run shared
the cores for its first 63 minutes, and the tree trial for its last two
hours.

That is over the six hours in which ``make signoff`` is meant to finish
on this machine: the top's release run cannot start before the top's plain run
has passed, since its record check compares with that run's figures, so
it adds its 3,049 s to the critical path. With the top's layout at
top-route-9's 11,895 s, the same stages would have taken about 6 hours 12
minutes.

3 Verdicts
==========

===========  ========================  ========================  ==================
Level        Plain run                 Release run               Not passed
===========  ========================  ========================  ==================
sarod_port   SIGNOFF PASS, 28 passed   SIGNOFF PASS, 28 passed   none
sarod_ckpt   SIGNOFF PASS, 30 passed   SIGNOFF PASS, 30 passed   none
===========  ========================  ========================  ==================

The partition gets its release run alone (which makes every check of the
plain run, ``scripts/signoff_all.sh``). Both levels are signed off. The
top's record check found all 16 recorded figures within their bounds of
``runs/signoff.csv`` (top-route-9's run).

The release bars count mutants by the design's own bench alone. At the
partition that gives 86.7% (26 of 30; limit 85%), where the plain run of
port-eco-5 gave 96.7% with the partition bench
(``tests/port/sarod_port_tb.sv``, an extra bench of the sign-off
configuration, which drives deliver_ready and both resets directly):
survivors 16 (``cdc_fifo`` rx_alive stuck at 0 in the overrun toggle's
logic), 19 (core_alive stuck at 0 in write_drop) and 22 (a read-pointer
synchronizer stage stuck at 1) are caught only by that bench, besides the
two listed survivors 23 and 99, which neither catches. The top's draw gave 100% (30 of 30) and 95% of
control (survivor 95, listed).

4 Figures by level and mode
===========================

Sign-off's worst slack per mode, DRC and static IR drop. No endpoint
fails in either mode at either level.

===========  =====  ==============  =======================================
Level        Mode   Setup at SS     Hold at SS / TT / FF
===========  =====  ==============  =======================================
sarod_port   func   +0.9 ps         +18.0 / +7.8 / +2.3 ps
sarod_port   shift  +401.8 ps       +18.0 / +7.8 / +1.2 ps
sarod_ckpt   func   +9.1 ps         +17.3 / +10.5 / +3.9 ps
sarod_ckpt   shift  +3,183.3 ps     +17.3 / +10.5 / +3.9 ps
===========  =====  ==============  =======================================

TNS is 0 at both levels. The drc check found 0 violations at both levels,
on 36 of the partition's 54 windows and 136 of the top's 680 (13,517 and
114,417 markers in rules that stock blocks break too, not judged); lvs
passed at both levels. Static IR drop: 0.33% on VDD and 0.31% on VSS in
the partition (limit 0.5%), 1.23% on VDD and 1.36% on VSS at the top
(limit 1.5%). The top's cell area is 7,708.3 um2 and its power 159.3 mW
(126.9 mW of it in the SRAMs' model). Top figures rest on the partition's
views and the SRAM's typical-only model and are estimates.

5 The project's own scripts
===========================

=============================  ==========================================================
Script                         Result
=============================  ==========================================================
Flat timing (both levels)      fails: partition equals sign-off (func setup +0.9 ps,
                               shift hold +1.2 ps at FF); top func setup -77.2 ps at SS
                               (u_regs.board_id[7] into u_port3), shift hold -5.5 ps at
                               FF (fabric_in1_data[73]); func hold +2.6 ps at FF
Clock report                   fails: core_clk skew 115.8 ps at SS across the hierarchy
                               against 100 ps (100.3 at TT, 91.0 at FF); SRAM lead 39.0
                               to 73.4 ps at SS; the partition passes
Scan shift                     passes: 2 of 2 partition chains, 11 of 11 top chains
Scan inputs                    passes: 11 scan inputs reach 11 SI pins, each with SE at 0,
                               and its cases
Four-state check               passes, and its two bad copies fail as intended
Hold buffers                   partition 7.97%, top 7.93%, total 7.95%, within budget
SLVT share                     0%, passes
Utilization and channels       passes: partition 58.04%, widest top channel 10.805 um
Cases of the scripts           metrics 9 of 9, clock tests 3 of 3, ECO hold comparison
                               7 of 7, flat verdict cases 9 of 9: each bad input failed
Views and their cases          every view of both levels built from this run's databases
                               and read back (609 s), and each of the 5 cases rejected
                               its bad input
=============================  ==========================================================

Every figure equals top-route-9's and port-eco-5's (``top_route.rst``
section 13, ``flat_views.rst`` section 7).

6 Open
======

Both levels are SIGNOFF PASS, and ``make signoff`` fails only on the
project's own clock report and flat timing, the two items under
``signoff/pending``:

- core_clk skew 115.8 ps at SS (limit 100 ps), from the SRAM clock pins of
  u_log1 banks 2 and 3 (408.1 ps) to the registers behind
  ``clkbuf_leaf_691_core_clk`` (523.8 ps), whose branch buffer stands
  north of the SRAM row and drives eight leaves south of it. The tree
  stage's own model shows the same late registers (524.4 ps at SS) and a
  skew of 101.3 ps over SRAM pins and registers, and no stage judges that
  figure.
- Flat timing: func setup -77.2 ps at SS on board_id into u_port3, and
  shift hold -5.5 ps at FF on a top input path (``flat_views.rst`` section
  7).

A probe of the tree stage in this session (a session with the slow corner
alone on top-route-9's tree database) found that the tree stage's model
puts the cfg_clk registers 77 ps too early at SS. With both corners
loaded, cfg_clk's latency up to its gate mixes them: the tree stage
fitted the divider gate's tap so that the cfg_clk registers met the
core_clk registers they exchange data with (489.6 ps in its model), but
the gate's output alone comes at 530.3 ps with the slow corner alone, and
the routed registers at 566.7 ps (clock report), 85 ps after the core_clk
register mean of 481.5 ps. That lateness costs the cfg_clk to core_clk
paths their setup margin (the top's worst setup, +9.1 ps at SS on board_id,
and the flat board_id miss), while core_clk to cfg_clk setup keeps +183.7
ps and its hold +22.5 ps at FF. Neither it nor the skew is fixed in this
release; both need the top laid out again.

# SAROD-CKPT

SAROD-CKPT is the checkpoint coordinator and channel log for four links of an
emulator interconnect chip, in ASAP7 at 1.125 GHz. To take a checkpoint it
freezes eight memory modules at one emulated cycle, sends a marker on every
transmit link, and logs every data flit that arrives on each receive link
until that link's marker arrives. The host reads the logs over AXI4-Lite, and
a resume replays them in order, ahead of new traffic.

The top level `sarod_ckpt` holds four placements of the hardened partition
`sarod_port`, sixteen 256 x 128 SRAMs (four banks a port, 1,024 flits a log),
the log control, the coordinator and the register file.

![Top level routed: four partitions along the south edge, sixteen SRAMs in facing pairs above them, log control and shared logic in the north region (run top-route-14)](runs/sarod_ckpt_route14.png)

## Targets and results

Each figure names the run and commit that made it (runs table in
`runs/runs.rst`). The RTL at HEAD mends three port-level defects of
release 2.0 in the top's log control and coordinator. Its layout of the
current flow is run top-route-14 (synthesis at 8ec4d59, the touch and
final stages at 8a6c53e, `runs/top_route.rst` section 19) on the
partition of run port-eco-6 (8ec4d59, `runs/port_route.rst` section 10),
both levels routed with the design rule manual's gaps at short edges on
M2 and M3; both levels are SIGNOFF PASS, and the rows below give its
figures first where it has them. Run top-route-12 (9bdcd31) was the
previous signed-off layout; its GDS breaks V5.M5.EN.1 at (334.908,
71.793) um, which the grid step of 9513a1a mends. Run release-2 is `make signoff` from a clean checkout at
commit a8d48df, release 2.0 (`runs/release2.rst`): it rebuilt the
partition of port-eco-5 byte for byte and the top of top-route-9 with the
same figures at every stage, and both levels are SIGNOFF PASS, so every
figure below that names port-eco-5 or top-route-9 is also release-2's.
Run top-route-9 is the top laid out from synthesis at commit 6f2948d on
the views of the partition of port-eco-5 (the committed partition flow,
laid out for 58%), with the routed swap and hold stages and the final
stage, at 14 threads. Run release-1 (commit 16efc35, release 1.0,
`runs/release.rst`) rebuilt port-eco-4 and top-route-6. Routed figures
come from the sign-off command (`signoff run`) or from the project's own
scripts on the routed database. Top-level figures rest on the partition's
abstract and the SRAM's typical-only model, so they are estimates. A dash
means the figure does not exist yet.

| Target (the specification's) | Limit | Measured | Run, commit | State |
| --- | --- | --- | --- | --- |
| Setup at SS, partition, routed | 0 ps | func +0.4 ps (read_select[4] to rd_data[85], the crossing buffer's read path that took delay cells), shift +401.7 ps (sign-off; port-eco-5: +0.9 ps) | port-eco-6, 8ec4d59 | met (thin) |
| Hold at SS, TT, FF, partition, routed | 0 ps | +1.1 ps at FF in shift (entry_word[57] to rd_data[57]), +2.5 ps at FF in func, +8.2 ps at TT, +19.8 ps at SS (sign-off; port-eco-5: +1.2 ps at FF) | port-eco-6, 8ec4d59 | met |
| Setup and hold, top, routed, current RTL | 0 ps | func setup +5.0 ps at SS (fabric_out1_ready into u_fabric_out1.out_data[49]), shift setup +3,136 ps; hold +1.2 ps at FF (u_fabric_out1.out_data[40] into skid_data[62]), +11.0 ps at TT, +20.1 ps at SS; scan_out[1]'s output hold +16.3 ps; no pin over the slew limit (worst 0.293 ns against 0.32) (sign-off; top-route-12: +5.1 ps and +1.7 ps) | top-route-14, 8ec4d59 to 8a6c53e | met |
| Setup and hold, top, routed, release 2.0 | 0 ps | func setup +9.1 ps at SS (u_regs.board_id[7] into u_port3/board_id[7], a cfg_clk to core_clk path), shift setup +3,183.3 ps; hold +3.9 ps at FF, +10.5 ps at TT, +17.3 ps at SS in both modes; output hold and removal pass (sign-off, on the partition's views; top-route-8: setup -12.9 ps at SS on fabric_in0_valid into u_send0.marker_epoch, hold +4.6 ps at FF) | top-route-9, 6f2948d | met |
| Static IR drop, top | 1.5% | top-route-14: VDD 1.17% (8.2 mV), VSS 1.44% (10.1 mV) (top-route-12: 1.12% and 1.42%; top-route-10: VSS 1.56%, FAIL). Release 2.0: 1.23% VDD (8.6 mV), 1.36% VSS (9.5 mV) (sign-off; top-route-8: 1.15% and 1.40%; top-route-3's grid: 5.10% and 5.39%) | top-route-14, 8a6c53e; top-route-9, 6f2948d | met |
| DRC, LVS, antennas, top | clean | top-route-14: drc 0 violations on 136 of 680 windows (114,955 markers in 18 rules that stock blocks break, not judged), lvs pass; the kit has no antenna rules (sign-off); the grid step checks every supply cut of V3 to V7 and lengthens a strap that ends inside a cut's enclosure (top-route-13: 1 of 464,694, the place of top-route-12's V5.M5.EN.1). Gaps at short edges on M1 to M3 (`make short-edges`): 0 drawn gaps under their rule with the four partitions (top-route-13: 45,343); 31,775 M1 gaps at the pads of the vias onto the kit's cell pins, worst 18.0 nm, counted apart as the sign-off's stock M1.S.2 and M1.S.4-5. The flow's deck on the whole top (`make drc-full`): M5.S.2, 2,562 markers along y = 61.392 um at the partitions' north edge (FAIL). Release 2.0: 0 violations (114,417 markers in 17 rules that stock blocks break) | top-route-14, 8a6c53e; top-route-9, 6f2948d | open (signoff/pending, whole-die deck) |
| Replay of a full log | 1,024 cycles | 1,024 cycles | bench test=workload | met |
| Marker on every tx after a command | within 7 cycles | 6 cycles | bench test=review | met |
| Partition cells | about 20,000 | 10,479 synthesized | port-place-2, 39af659 | below plan (plan, section 8) |
| Top cells of its own | about 17,000 | 45,152 synthesized | top-place-1, 39af659 | over plan |
| Partition utilization | 58% | 58.07% routed after the two ECO rounds, inside the script's band of one point (`scripts/utilization.tcl`; port-eco-5: 58.04%) | port-eco-6, 8ec4d59 | met |
| Outline | about 1.7:1 | 336.1 x 197.9 um, 1.70:1 | release-1, 16efc35 (as top-route-6) | met |
| Die area (goal from the plan, section 6.2; the specification's limits are 67,000 and 4,600 um2) | top 66,520 um2, partition 4,590 um2 | top 66,516.8 um2; partition 4,581.8 um2, 80.254 x 57.091 um (port-eco-4: 4,497.6 um2 against its goal of 4,500) (sign-off goals check) | top-route-9, port-eco-5 | met |
| Top channels | at most 12 um | widest 10.805 um of 34 (`scripts/utilization.tcl`) | top-route-9, 6f2948d | met |
| SLVT share | at most 25% | 0% of 117,562 standard cells in total (RVT and LVT only, `scripts/slvt_share.tcl`) | top-route-9 with port-eco-5 | met |
| rx_clk insertion and skew | 350 ps, 80 ps | 236.2 to 266.4 ps (late 288.9 ps), 30.1 ps at SS across the hierarchy (`scripts/clock_report.tcl`, flat) | top-route-9 with port-eco-5 | met |
| core_clk insertion and skew | 595 ps, 100 ps | top-route-14: 408.8 to 521.6 ps (late 556.3 ps), skew 112.9 ps at SS across the hierarchy (`scripts/clock_report.tcl`, flat, FAIL; top-route-12: 109.6 ps). Release 2.0: 408.1 to 523.8 ps (late 558.2 ps), skew 115.8 ps at SS across the hierarchy, 100.3 ps at TT and 91.0 ps at FF, routed (`scripts/clock_report.tcl`, flat; it judges SS): from the SRAM clock pins of u_log1 banks 2 and 3 (408.1 ps) to 77 registers of u_log2's write buffer on a clock net that crosses the SRAM row (523.8 ps); SRAM clock lead 39.0 to 73.4 ps at SS and 21.3 to 54.1 ps at FF before the register mean; port registers within 23.6 ps of the mean against sign-off's 44.4 ps (clocks check) (top-route-8: skew 98.5 ps; top-route-6: 146.9 ps) | top-route-14, 8a6c53e; top-route-9, 6f2948d | open (signoff/pending) |
| cfg_clk insertion | 714 ps | 562.7 to 569.7 ps at SS, routed (top-route-8: 545.9 to 557.0 ps) | top-route-9, 6f2948d | met |
| Hold buffers, partition | under 8% | 8.02% (cross-domain 4.83%, scan shift 2.56%, link input 0.46%, port input 0.16%; `scripts/hold_buffers.tcl`, FAIL): the shift-hold ECO's 474 delay cells against port-eco-5's 453, whose 7.97% met the limit | port-eco-6, 8ec4d59 | open (signoff/pending) |
| Hold buffers, top and total | under 10% | top-route-14: top 7.71% (link input 4.73%, port input 1.35%, partition boundary 1.03%, scan shift 0.52%, SRAM input 0.06%, reset 0.01%), total 7.88% routed (`scripts/hold_buffers.tcl`). Release 2.0: top 7.93%, total 7.95% | top-route-14 (with port-eco-6), 8a6c53e | met |
| Static IR drop, partition | 0.5% | 0.33% (2.32 mV, VDD), 0.31% VSS (sign-off) | port-eco-6, 8ec4d59 | met |
| DRC, LVS, antennas, partition | clean | drc 0 violations on 36 of 54 windows (13,646 markers in 14 rules that stock blocks break, not judged), lvs pass; the kit has no antenna rules (sign-off). On the whole die (`make drc-full`, the flow's deck but ACTIVE.LUP.1, tiled, 794 s on 3 threads): 0 markers in judged rules, 18,847 in 15 rules of the sign-off's set that stock blocks break. Gaps at short edges on M1 to M3 (`make short-edges`, design rule manual, Table 3.12.1): 0 drawn gaps under their rule (port-eco-5: 5,160); 3,620 M1 gaps at the pads of the vias onto the kit's cell pins, worst 18.0 nm, counted apart as the sign-off's stock M1.S.2 and M1.S.4-5 | port-eco-6, 8ec4d59 | met |
| Coverage | 90% lines and branches | top 98.5% / 96.9%, partition 97.5% / 96.9% | sign-off coverage (top on top-route-9, 6f2948d) | met |
| Mutants caught, top | 85% of 30, 70% of 20 control | 96.7%, 95% on the current RTL, whose draw changed with it (survivors 7 and control 97, argued below); release 2.0: 100%, 95% | sign-off mutants, top-route-12, 9bdcd31 (the same survivors on top-route-11); top-route-9, 6f2948d | met |
| Mutants caught, partition | 85% of 30, 70% of 20 control | 96.7%, 95% with the partition bench (`tests/port/sarod_port_tb.sv`, an extra bench of the sign-off configuration); 86.7%, 95% by the design's own bench alone, as the release bars count (survivors 16, 19, 22, 23 and control 99; control 95, drawn with the new bench, is caught by the txN_ready sweep of `edges`) | mutants_port at 52abd6d; release-2, a8d48df | met (thin at release) |
| Gate-level simulation | every run, three random starts and all ones | partition 24 of 24 at its release run, top 24 of 24 (sign-off gatesim, with the epoch sweep of `edges`; release 2.0: 20 of 20 at both levels) | port-eco-5 at 9bdcd31; top-route-12 | met |
| Scan shift through every chain | every chain | partition 2 of 2 (1,450 and 2,128 flops); top 11 of 11 (the top's own chains and each partition's two) on the routed netlists (`make scan-shift`) | top-route-14 with port-eco-6 | met |
| No register captures a scan input in func | none | 11 scan inputs reach 11 SI pins, each with SE held at 0 (`make scan-inputs`) | top-route-14 with port-eco-6 | met |
| Flat timing across the hierarchy | equal to the levels' own | top-route-14: func setup -62.7 ps at SS on the board_id crossing into u_port3 (the cause below); shift hold -7.2 ps at FF on 20 endpoints, axi_awaddr into u_regs.address, whose budget the flat session counts from a core_clk register, worse than release 2.0's -5.5 ps; func hold passes at every corner (+1.0 ps at FF) (FAIL; top-route-12: setup -39.6 ps, shift hold -4.0 ps). Release 2.0: partition alone equals sign-off (func SS setup +0.9 ps, hold +2.3 ps at FF, shift hold +1.2 ps at FF); flat top, routed: func setup -77.2 ps at SS from u_regs.board_id[7] into u_port3's u_insert.board_number[7], through two hold cells on the partition's board_id input (HB4xp67 147.9 ps at a 210 ps edge; the views give +9.1 ps); shift hold -5.5 ps at FF on fabric_in1_data[73], a top input path whose budget counts from a reference register that the flat session picks among the partitions' registers too; func hold passes at every corner (+2.6 ps at FF) and so do the paths across the partition pins in shift (`runs/flat_views.rst`; top-route-8: setup -35.5 ps, hold -2.5 ps at FF in func, -5.3 ps in shift) | top-route-14, 8a6c53e (with port-eco-6); top-route-9, 6f2948d (with port-eco-5) | open (signoff/pending) |
| No control output unknown after reset | none | 0 unknown cycles in 500 in the run with every clock from the start and in the run with the receive clocks started after the core reset; the copies without the core reset or without link 1's rx reset fail (`tests/xprop`) | f7d884a | met |

## Status

Run top-route-14 is the layout of the current flow: both levels routed
with the design rule manual's gaps at short edges on M2 and M3 (a run-time
copy of the kit's technology LEF, `flow/common/tech_lef.py`), and the top's
grid step that lengthens a supply strap ending inside a via cut's
enclosure. The partition of run port-eco-6 (8ec4d59) is **SIGNOFF PASS**
(28 passed), and the top (synthesis at 8ec4d59, touch and final stages at
8a6c53e) is **SIGNOFF PASS** (29 passed, the levels check reading the
partition's run). The top is still not signed off for hand-off: the
flow's deck on its whole die finds M5.S.2 markers outside the sign-off's
windows, and the project's own checks below fail (signoff/pending):

- Top: func setup +5.0 ps at SS, hold +1.2 ps at FF, no pin over the slew
  limit, IR drop VDD 1.17% and VSS 1.44%, power 159.4 mW (top-route-13
  read 131.3 mW because the partition's folder then held no whole run, so
  the four partitions' 7.04 mW each were missing), drc 0 on 136 windows,
  lvs, gatesim 24 of 24, mutants, bench and coverage pass. Its figures are
  in `runs/signoff.csv`.
- Partition: setup +0.4 ps at SS, hold +1.1 ps at FF, IR drop 0.33%,
  drc, lvs, gatesim, mutants and record pass.
- Gaps at short edges (`make short-edges`): none drawn under the rule at
  either level (top-route-13: 45,343 in the top, 5,160 in the partition);
  the M1 gaps at the pads of the vias onto the kit's cell pins are counted
  apart, where the sign-off counts M1.S.2 and M1.S.4-5 as stock blocks'.
- The flow's deck on the whole die (`make drc-full`, judged by the
  sign-off's own set of stock rules): the partition passes; the top fails
  on M5.S.2, 2,562 markers at the partitions' north edge, outside the
  sign-off's windows (signoff/pending).
- Own checks that fail: the partition's hold buffers (8.02% against under
  8%), core_clk skew (112.9 ps, no worse than release 2.0's 115.8 ps) and
  flat timing (func setup -62.7 ps, no worse than -77.2 ps; shift hold
  -7.2 ps at FF, worse than release 2.0's -5.5 ps) (Open items,
  signoff/pending).
- Scripts of earlier rounds stay in the tree and outside CI: the grid step
  runs at 9513a1a and later; `runs/tree_trial1.patch` at its run's commit.

The RTL at HEAD mends three defects of release 2.0 at the ports (a
released log drained no faster than its link received, a marker of the
active epoch that reached the log just after the resume was taken as an
early marker, and freeze acknowledges of a checkpoint counted again after a
core reset), and the interface specification and integration notes follow
it. The log control registers the marker epoch comparison at the edge that
takes the marker (commit d0aebef), which takes it off the partition's
deliver_data path and changes no output at any edge. Before the
short-edge rule the partition was port-eco-5 (rebuilt from an empty build
folder at 9bdcd31), whose release run at the current RTL is **SIGNOFF
PASS** (28 passed). The top's layout on it before the short-edge rule, run top-route-12
(`runs/top_route.rst` section 17), was **SIGNOFF PASS** (29 passed, none
pending), on a GDS that breaks V5.M5.EN.1 at one strap end:

- Setup +5.1 ps at SS (fabric_out3_ready into u_fabric_out3.out_data),
  hold +1.7 ps at FF, +11.1 ps at TT and +23.8 ps at SS in both modes,
  scan_out[1]'s output hold met, and no pin over the slew limit.
- The routed hold stage runs first after detailed routing: 1,745 BUFx2 on
  1,195 pins and 17 stronger drivers, routed in a session of its own on
  the database's global routes (0 violations). The swap stage follows on
  its wires (152 swaps, func setup at SS -6.8 to +5.6 ps), and a touch
  stage closes what the first stage left short (scan_out[1], one slew pin).
- IR drop VDD 1.12%, VSS 1.42%; hold buffers 8.23% in the top, 8.09% in
  total and 7.97% in the partition; drc, lvs, clocks, levels, gatesim,
  bench and mutants pass.
- The project's clock report still fails (core_clk skew 109.6 ps at SS,
  release 2.0: 115.8 ps) and flat timing fails (func setup -39.6 ps at SS
  on the board_id crossing, release 2.0: -77.2 ps; shift hold -4.0 ps at
  FF, release 2.0: -5.5 ps); both stand in signoff/pending with their
  causes.
- Not run on top-route-12: `make views` and a full `make signoff` from a
  clean checkout.

Release 2.0 is the signed-off state of the RTL before the mend.
Release 2.0 is commit a8d48df. Its `make signoff` from a clean checkout on
an empty build folder, run release-2 (`runs/release2.rst`), signs off both
levels: the partition (port-eco-5 again, byte for byte) and the top
(top-route-9 again) are **SIGNOFF PASS**. `make signoff` still fails,
because two of the project's own scripts fail on the top: the clock report
(core_clk skew 115.8 ps at SS against 100 ps) and flat timing (func setup
-77.2 ps at SS, shift hold -5.5 ps at FF); both stand in signoff/pending
with their causes.

- Partition, committed flow (run port-eco-5: port-route-3 laid out for
  58% at 14 threads, with the shift-hold ECO in two rounds): **SIGNOFF
  PASS**, 27 checks passed, none pending; 58.04% utilized, 80.254 x 57.091
  um. Setup +0.9 ps at SS and hold +1.2 ps at FF, thinner than port-eco-4's
  (`runs/port_route.rst` section 9). Its sign-off was run again at 6f2948d
  on the same database, since its file list names the changed send_stage:
  SIGNOFF PASS, 28 checks passed, the same figures.
- Top (run top-route-9: synthesis to GDS at 6f2948d on port-eco-5's views,
  `runs/top_route.rst` section 13): **SIGNOFF PASS**, 30 checks passed,
  none pending. Setup
  +9.1 ps at SS (u_regs.board_id into u_port3), hold +3.9 ps at FF, +10.5
  ps at TT and +17.3 ps at SS in both modes, no pin over the slew limit,
  drc 0, lvs, crossings, gatesim and mutants pass, IR drop 1.23% VDD and
  1.36% VSS. The run's figures are recorded in `runs/signoff.csv`. Three
  changes led to it: `send_stage` loads `marker_epoch` whenever its output
  register is free, so that the fabric_in valid no longer reaches its
  enable (top-route-8's only setup miss, -12.9 ps); the trunk leaves whole
  stages early and trims each partition pin by the drive of the buffer
  that drives it (partition registers within 1.6 ps of the top registers'
  mean in the tree's model, where a trial at cef1a58 stopped at 13.1 ps);
  and the routed hold stage aims 14 ps higher on paths that start or end
  at a partition pin, which took flat func hold at FF from -2.5 to +2.6
  ps.
- Open: the project's clock report reads core_clk skew 115.8 ps at SS
  across the hierarchy (limit 100; 100.3 ps at TT, 91.0 ps at FF), from
  two SRAM clock pins of u_log1 that came 15 ps earlier than the tree's
  model to 77 registers of u_log2's write buffer behind a clock net that
  crosses the SRAM row; the tree stage's own model gave 101.3 ps over the
  SRAM pins and registers, and no stage judges that figure yet. Flat timing
  fails func setup at SS by 77.2 ps on board_id into u_port3, where the
  partition's own hold repair put 202 ps of delay cells on its board_id
  input against the partition constraints' minimum input delay of 0, and
  shift hold at FF by 5.5 ps on a top input path whose budget counts from
  another reference register in the flat session (signoff/pending).
- Run release-2 (release 2.0, commit a8d48df): `make signoff` from a clean
  checkout, started at 16:58 UTC at the beginning of a session. The
  partition's layout took 4,406 s at 14 threads, its views 75 s, the top's
  layout 13,518 s (11,895 s in top-route-9 alone on the machine; here the
  partition's release run shared the cores for an hour, and a tree trial
  at low priority for two hours) and the top's sign-off 2,817 s: 5 hours
  49 minutes from the empty folder to the top's verdict
  (`runs/release2.rst`). The partition's release run passed (SIGNOFF PASS,
  28 passed), and so did the top's (SIGNOFF PASS, 30 passed); `make
  signoff` ended after 6 hours 39 minutes, exit 1, on the project's clock
  report and flat timing.
- Run release-1 (release 1.0, commit 16efc35) rebuilt top-route-6 byte for
  byte and was SIGNOFF OPEN there (`runs/release.rst`).

`make signoff` rebuilds both levels to GDS and runs the command, its
release bars and the project's own scripts (`scripts/signoff_all.sh`): the
partition's release run beside the top's layout, and the own scripts beside
the top's sign-off. Each stage's log and time land in
`build/signoff_logs`.

RTL freeze is declared at commit 470ea52: the RTL is unchanged since
955e972, and no report of the first full pass called for an RTL change.
After it, an RTL change needs a reason from a report, a review or a failing
test, and coverage is part of CI. One change since: `send_stage` loads
`marker_epoch` whenever its output register is free, in place of only in
the cycle that loads the marker token, so that the fabric_in valid no longer
reaches that register's enable (sign-off of top-route-8: setup -12.9 ps at
SS from fabric_in0_valid into `u_send0.marker_epoch`). The partition reads
`marker_epoch` only with `send_marker`, so what the ports show is unchanged;
the top's bench (17 of 17), mutants (100%, 95% control) and coverage (98.5%
lines, 96.9% branches) were run again on it and pass.

A second change, after release 2.0, mends three defects that port-level
tests found (commit cf1f6ea). The log control gives a bank conflict to the
side that used a bank in the cycle before (a full write buffer always goes
first) and delivers the flit being written as a bypass once every landed
flit is out, so a released log drains at one flit a cycle against a
full-rate link and returns to bypass. It checks a marker's epoch again
against the expected epoch when the marker reaches the log, so a resume or
a LAST_EPOCH write while the marker is on its way makes it stale. That
comparison is registered at the edge that takes the marker, against the
expected epoch in force at that edge, and the marker state is read through
it (commit d0aebef), so the partition's deliver_data drives one comparison
instead of the enables of the log end. A proof in `make epoch-cases` shows
the log control equal at every edge to the form with the comparison in the
enables, and fails on a copy that compares against the expected epoch of
the cycle before. The
coordinator resets its wait for falling acknowledges to all ones, so after
a core reset ckpt_busy stays high until every freeze_ack has been seen low.
Bench runs `drain` and `edges` fail on release 2.0 and pass now (the log's
unit bench `tests/log` drains 300 flits in 2,687 cycles, release 2.0 still
held 298 after 4,000).

The project's own scripts cover what the command does not measure:

| Script | Measures |
| --- | --- |
| `scripts/hold_buffers.tcl` | hold-buffer area per level and in total, split into cross-domain, SRAM-input and scan-shift endpoints, and the rest by cause (link input, port input, reset, partition boundary, same clock) |
| `scripts/slvt_share.tcl` | SLVT share of cells |
| `scripts/utilization.tcl` | partition utilization (58% within one point) and top channel widths |
| `scripts/clock_report.tcl`, `scripts/flat_sta.tcl` | insertion delay and skew of each clock at every flop and SRAM pin across the hierarchy, and flat timing of both netlists with each copy's SPEF, in both modes at SS, TT and FF |
| `scripts/scan_shift.py` | a shift simulation through every chain of the final netlists |
| `scripts/scan_inputs.tcl` | that no register captures a scan input in functional mode: every endpoint that a `scan_in` port reaches along any arc of the final netlists is an SI pin whose SE the functional case analysis holds at 0, the proof behind the functional SDC's false setup paths from `scan_in` |
| `tests/xprop` | a four-state Icarus simulation in which no control output may be unknown after reset, with link traffic after reset and a run with the receive clocks started after the core reset |
| `scripts/drc_full_die.py` (`make drc-full`) | the flow's DRC deck on the whole die, where the sign-off's drc reads a draw of 10 um windows: every rule but the latch-up distance (ACTIVE.LUP.1, whose 30 um sizing does not finish on a whole die), in the deck's tiled flat mode on many threads, judged by the sign-off's own set of rules that stock blocks break, read from the installed command |
| `scripts/short_edge_gaps.py` (`make short-edges`) | gaps at short edges on M1 to M3 by the design rule manual (section 3.12, Table 3.12.1, S.1 to S.5: 18 to 31 nm by the lengths of the facing edges), which the flow's deck does not see at a line end; gaps that the kit's cells show alone, and M1 S.2, S.4 and S.5 gaps at the pads of the vias onto the kit's cell pins (where the sign-off counts M1.S.2 and M1.S.4-5 as rules that stock blocks break), are counted apart |
| `make epoch-cases` | the top bench's `edges` run on the RTL and on a copy whose log control compares a marker's epoch with the expected epoch of the cycle before, which must fail, and a proof (sby, abc pdr) that the log control equals at every edge the form with the comparison in the log end and hold enables, which the same copy must fail |

Each is seen to fail on bad inputs in `tests/cases/` (`make metrics-cases`,
`make flat-cases`, `make clock-tests`, `tests/scan/run.sh`, `tests/xprop/run.sh`,
`make scan-inputs-cases`, `make epoch-cases`, `make drc-cases`).
The routed hold stage's comparison of its sessions before and after
(`flow/top/eco_hold_compare.py`) is seen to fail on bad lists in
`make eco-hold-cases`.

Open items and known weaknesses:

- The partition's hold buffers are 8.02% of its standard-cell area
  against the specification's limit of under 8% (port-eco-6; port-eco-5:
  7.97%): the shift-hold ECO's first round put 474 delay cells on the
  crossing buffer's read paths, against 453 on port-eco-5, on the wires
  that the stricter end-of-line rule gave; 0.44 um2 less would meet it.
  A mend needs a new partition layout and a new top on it; neither was run
  (signoff/pending, key hold_buffers_port).
- Flat timing's shift hold is worse than release 2.0's on top-route-14:
  -7.2 ps at FF on 20 endpoints (release 2.0: -5.5 ps), top inputs
  axi_awaddr into u_regs.address, whose port budget the flat session
  counts from a core_clk register (u_send2, clocked at 267.7 ps) while the
  capturing cfg_clk register behind the divider gate is clocked at 356.2
  ps; the top's own sign-off passes them. Func setup (-62.7 ps) and
  core_clk skew (112.9 ps) are no worse than release 2.0's, and func hold
  passes (+1.0 ps at FF). A mend needs a top layout whose hold stage aims
  higher on those inputs in shift (signoff/pending, key flat_timing).
- The flow's deck on the whole top (`make drc-full`, 13 threads, 3,039 s)
  fails on top-route-14's GDS: M5.S.2 (M5 spacing) has 2,562 markers, the
  first along y = 61.392 um (x = 290.400 to 324.768 um), at the height of
  the partitions' north edge, where the sign-off's 136 windows did not
  look. The cause was not looked into and no layout mends it, so the
  top's GDS is signed off by the sign-off command but breaks a rule that
  it judges (signoff/pending, key drc_full_die).
- The latch-up rule ACTIVE.LUP.1 is not run on a whole die by `make
  drc-full`: it sizes every device by 30 um and did not finish on the
  partition in one piece in 45 minutes; the sign-off's windows run it.
- core_clk skew across the hierarchy is 115.8 ps at SS on top-route-9
  (limit 100), from the SRAM clock pins of u_log1 banks 2 and 3 (73.4 ps
  before the register mean, 15 ps earlier than the tree's model) to 77
  registers of u_log2's write buffer behind `clkbuf_leaf_691_core_clk`,
  whose input net (`clknet_6_2_0_core_clk`) runs from north of the SRAM row
  to the channel south of it with a 232.5 ps edge at SS. The tree stage's
  model gave 101.3 ps over SRAM pins and registers, and neither the tree
  stage nor the global-route stage judges that figure; the SRAM taps are
  fitted to their lead, not to the skew's lower end (signoff/pending, key
  clock_skew). A tree-stage trial after release 2.0 (tree-1,
  `runs/top_route.rst` section 14, changes in `runs/tree_trial1.patch`,
  not in the flow) gave such buffers a repeater on their loads' side and
  counted cfg_clk from its gate: the model's span over SRAM pins and
  registers fell from 101.3 to 89.0 ps, but three SRAM taps lost their
  lead (down to 18 ps at FF), so it was not laid out.
- The tree stage's model puts the cfg_clk registers 77 ps too early at
  SS. With both corners loaded, cfg_clk's latency up to its gate mixes
  them, and the stage fitted the divider gate's tap so that the cfg_clk
  registers met the core_clk registers that they exchange data with
  (489.6 ps in its model on top-route-9); with the slow corner alone the
  gate's output already comes at 530.3 ps, and the routed registers come
  at 566.7 ps, 85 ps after the core_clk register mean (clock report). The
  lateness costs the cfg_clk to core_clk paths their setup margin: the
  top's worst setup (+9.1 ps at SS on board_id) and the flat board_id miss
  lie on it. Found by a probe after top-route-9 and not fixed in release
  2.0, since the fix (counting the registers from core_clk's arrival at
  the gate's output) needs the top laid out again (`runs/release2.rst`
  section 6).
- Under the release bars, which count only the design's own bench, the
  partition's mutants score 86.7% (limit 85%): survivors 16, 19 and 22 of
  the crossing FIFO are caught only by the partition bench, an extra bench
  of the sign-off configuration, and have no test in the design's own
  bench yet.
- The tree stage's wire model reads its stage errors by net name from a
  table measured on top-route-6 (`flow/top/clock_calibration.tsv`). On
  top-route-12's tree 2,204 of its 2,215 nets exist by name but only 1,086
  of its net and load pairs, so about half of the errors fall on other
  loads or none. Global-route hold at FF read +8.2 ps on that model where
  the routed top read -39.6 ps, and the routed hold stage carries the
  difference (1,745 cells). The table has not been measured again.
- Two routed-top ECO stages follow detailed routing. `make top-route-hold`
  (`flow/top/eco_hold.tcl`) comes first: it puts BUFx2 chains in front of
  hold misses, 14 ps more on paths that start or end at a partition pin,
  gives pins over 92% of the slew limit stronger drivers and routes the
  nets on those cells again, keeping every other wire. A route that does
  not end clean is written placed, and `flow/top/eco_hold_route.tcl`
  routes every net again in a session of its own, on the database's global
  routes and, failing that, on a new global route. The router keeps its
  state between runs in one session, and a second run there started from
  the first one's markers (run top-route-11). `make top-route-fix`
  (`flow/top/eco_routed.tcl`) then swaps RVT cells on failing setup paths
  for their LVT twins on the hold stage's wires and needs no router, so
  setup that the new route moved is repaired where the delay cells stand.
  The aims and the slew aim can be set for a run (`ECO_HOLD_AIM`,
  `ECO_HOLD_BOUNDARY_MARGIN`, `ECO_HOLD_SLEW_AIM`).
- Two routes of the top side by side exceed the machine's 47 GB: on
  top-route-11 the hold stage's route (25 GB at 10 threads) was stopped by
  the memory limit while a second one ran.
- Flat timing of the routed top (run top-route-9) reads func setup -77.2
  ps at SS from u_regs.board_id[7] into u_port3, where the views give +9.1
  ps: the partition's own hold repair put an HB4xp67 and an HB2xp67 on its
  board_id input against the partition constraints' minimum input delay
  of 0, and at the top that input arrives with a 210 ps edge, which the
  view, characterized at an ideal edge, does not see (147.9 ps in the
  HB4xp67 flat). Shift hold at FF reads -5.5 ps on fabric_in1_data[73]
  into u_send1, a top input path whose port budget counts from a reference
  register that the flat session picks among the partitions' registers
  too (`runs/flat_views.rst`). func hold passes flat at every corner
  (+2.6 ps at FF), as do the shift paths across the partition pins.
- `make flat-timing` ends with a slack verdict on every session's summary
  and fails on a negative setup or hold slack or on a summary that cannot
  be read (`make flat-cases`). On top-route-9 it fails on func setup at SS
  (-77.2 ps) and on shift hold at FF (-5.5 ps), the figures under the
  pending key flat_timing (top-route-8: -35.5, -2.5 and -5.3 ps; release-1:
  -140.7, -14.5 and -0.3 ps).
- The partition of port-eco-5 has thin margins: setup +0.9 ps at SS, hold
  +1.2 ps at FF and hold buffers 7.97% of the 8% budget. The top's hold
  buffers are 7.93% of its cell area (budget 10%).
- Routing an ECO's touched nets alone fails on this partition: once on
  DRT-1231 (a flop pin without an access point under other nets' wires),
  and once stalled at 51 spacing violations after the scan enable net was
  taken as well. So the insert round routes the whole partition again, and
  the last round only swaps cells of the same layout.
- The func budget of 485 ps that the specification's limits give every
  other west-edge port also covers the scan ports, for which the
  requirements give only a shift budget. The top holds the scan_out ports
  at 0 in func (test_mode gates), and the functional SDC declares the
  setup paths from scan_in false, keeping their hold checks: `make
  scan-inputs` shows on the final netlists that every register a scan
  input reaches takes it on SI with SE at 0, and sign-off's crossings check
  lists the eight that enter a partition (scheme other, not verified by
  the command). On top-eco-4, before the exception, scan_in[6] missed that
  budget by 69.9 ps.
- OpenSTA passes no rising edge through an ICG whose SE pin is constant 1,
  so every own shift-mode session (flow repair, flat timing, clock report,
  ECO) leaves the SE pins unknown, as sign-off times the gated registers.
- The partition's `deliver_ready` reaches 131 flip-flops through one
  multiplexer level and its buffer tree, which strains the rule of one gate
  between a port and a flip-flop.
- The partition's shift mode uses a second test clock, `scan_clk_core`, on
  its `core_clk` pin, because the sign-off command accepts a source latency
  only on a clock.
- The top's own logic is 45,152 cells against the planned 17,000.
- Four mutants survive the sign-off draws. No port sequence that the
  specification allows tells any of them from the design, so each stands
  here with its argument instead of a test.
  - Partition mutant 23 inverts the clock at the gate of crossing-buffer
    entry 11. The entry then loads at the falling rx_clk edge inside its
    write cycle instead of at the rising edge that ends it. Its enable and
    its data come from rx_clk registers that change only on rising edges,
    so it loads the same word half a cycle early. The read side takes an
    entry only after the write pointer that covers it has passed two
    core_clk synchronizer stages, so every word delivered with valid high
    is unchanged. At most the data on `deliver_data` while `deliver_valid`
    is low could differ, and the specification does not define it. A copy
    of the fault run through the partition bench changed no partition
    output in any cycle.
  - Partition mutant 99 holds bit 1 of the overrun spacing counter
    (`overrun_gap`) at 0. The overrun toggle can then change every second
    rx_clk cycle instead of every fourth, so a long burst of drops gives
    about twice as many `fifo_overrun` pulses. Two rx_clk cycles still
    outlast two core_clk cycles, so the core side sees every toggle. The
    specification lets overruns closer together than four cycles count
    once and bounds the count only by the drops. The overrun run checks
    exactly that band (at least one pulse per burst, never more than the
    drops), and both designs lie inside it. A test can tell them apart
    only if the specification fixes the spacing.
  - Top control mutant 97 removes the core reset from `skid_valid` alone
    in link 2's send pipe. `out_valid` and `send_ready` are still reset, and with
    `out_valid` low after the first reset edge the skid register empties
    through its own next-state logic at the second edge. From then on the
    state is the same as the design's. The partition's reset synchronizer
    keeps its output low for at least two core_clk edges after any low
    pulse on `rst_core_n`, however short. Only with `test_mode` high, where
    the raw reset passes through, can a reset cover a single edge, and
    that is far below the specification's minimum of 16 cycles. A copy of
    the fault with the reset removed from all three registers also passes
    every top-level run, because the top's send stage empties during the
    reset and the words drain into registers that are reset. The partition
    bench's core reset run holds `send_valid` across each reset and checks
    `send_ready` and tx during it, and it catches that copy
    (`tests/cases/bench_port_send_reset_lost.patch`, run by
    `tests/port/bench_cases.sh`).
  - Top mutant 7 (drawn since the log control and coordinator changed)
    removes the core reset from one bit of the write pointer's synchronizer
    in u_port1's crossing buffer (`sync_bit`, both stages of
    `g_write_sync[1]`). While the core side is in reset, the receive side
    sees it as not alive within two rx_clk edges and holds its write
    pointer code at zero, the synchronizer's reset value. The unreset
    stages then sample zero within two more core_clk edges, about five
    cycles in all, well inside the specification's minimum core reset of
    16 cycles with the clocks running. From then on the state is the
    design's. Only a core reset shorter than about five cycles, or one with
    core_clk stopped, could show a difference, and the specification allows
    neither.
- The epoch check at the log is swept in `edges` (`test_log_epoch`) with
  acceptance edges found from `ckpt_done` at the same receive phase, not
  seen in each case, and on link 3 at four phases only. In the LAST_EPOCH
  write sweep the test tells the model the outcome of the marker, and the
  early marker's acceptance edge is taken from an active checkpoint's
  calibration, since no port shows it. The model applies a LAST_EPOCH write
  to the command check two edges after its handshake, which the
  specification does not fix. The sweep fails on the previous-epoch copy
  (`make epoch-cases`); it was not run on release 2.0.
- The log pipeline model's counterexamples for faults P1 and P3 changed
  with the new arbitration (`doc/models.rst` section 5); the bench has no
  case of their own for them.
- The txN_ready sweep in `edges` parks a marker in the send pipe's skid
  register at one offset only (+2 cycles around the command edge, all four
  links together); the bench cannot see that register, so a change of the
  send path's delay could move the hit out of the sweep unnoticed except
  by the mutation check.
- RTL X-checks are optimistic. The four-state check now drives link
  traffic after reset and has a run with the receive clocks started after
  the core reset, where a copy without link 1's rx reset fails
  (`tests/cases/xprop_rx_reset_removed.patch`); with every clock running
  from the start, the core reset alone clears the links, so that run
  cannot tell.

## Use

The test command, which CI runs, is `make ci`.

| Target | What it does |
| --- | --- |
| `make ci` | sign-off checks lock, design, bench, coverage and mutants at both levels, the partition flow through global placement, `signoff run --early` at both levels, and the floorplan checks |
| `make model` | the two Murphi models (outside CI) |
| `make port-place`, `make top-place` | one level through placement |
| `make port-final`, `make port-eco2`, `make port-views` | the partition to GDS, its shift-hold ECO in two rounds on the routed database (`flow/port/eco_hold.tcl`: delay cells and a full reroute, then LVT to RVT swaps), and its LEF, Liberty (SS, TT, FF, each in a session of its own) and GDS in `build/flow/port/views` |
| `make top-layout` | the top from synthesis to GDS on the partition's views: the core_clk trunk with its north spur, the taps of SRAMs, the cfg_clk gate and every late branch, and the scan port buffers and test_mode gates with the tree (`flow/top/clock_trunk.tcl`, `clock_taps.tcl`, `scan_ports.tcl`), removal chains on asynchronous pins (`removal_chains.tcl`), then `flow/top/eco.tcl` between global and detailed routing (slew and setup repair at SS, hold at FF alone, removal in shift at FF), and after detailed routing `make top-route-hold`, which puts delay cells in front of the routed hold misses and stronger drivers on the pins over the slew limit and routes the changed nets again, or every net in a new session (`flow/top/eco_hold.tcl`, `eco_hold_route.tcl`, with `eco_hold_need.tcl` sessions before and after and `eco_hold_compare.py` to keep or drop the result), then `make top-route-fix`, which swaps RVT cells on failing setup paths for their LVT twins on the hold stage's wires (`flow/top/eco_routed.tcl`, judged by `eco_check.tcl` per mode and corner, six sessions side by side), then `make top-route-touch`, the hold stage again with aims of 1 ps on the swapped database, in which a buffer of 32 loads or more whose pins are over the slew aim gets a second buffer for the half of its loads furthest from it in place of a stronger cell |
| `make metrics`, `make clock-report`, `make scan-shift`, `make scan-inputs`, `make xprop` | the project's own scripts on the final databases |
| `make drc-full`, `make short-edges` | the flow's deck on the whole die of each level (`DRC_JOBS` threads), judged by the sign-off's own set of rules that stock blocks break, and the gaps at short edges on M1 to M3 |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and its release bars, the project's own scripts and the hand-off views (`make views`), with stages side by side (`scripts/signoff_all.sh`; run release-2: 5 hours 49 minutes to the top's verdict, 6 hours 39 minutes with the top's release run) |

Tools needed: the `signoff` sign-off command, OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and, for `make model`, Debian's `rumur`.

## Hand-off views

`make views` writes the views of both levels to `build/views` and reads each
one back. A view that cannot be built or read back fails the target. Run
views-1 took 418 s with at most three single-thread sessions side by side
(record in `runs/views.rst`). `VIEWS_PORT_ODB` and `VIEWS_TOP_ODB` name
other databases, and a view is built again when the content of its inputs
changes. `make views-cases` shows each read-back rejecting a bad input from
`tests/cases`.

| View | Partition `sarod_port` | Top `sarod_ckpt` | Read back by |
| --- | --- | --- | --- |
| GDS | `sarod_port.gds` | `sarod_ckpt.gds`, with the partitions' layout | KLayout: cell, size, pin labels and metal layers |
| LEF abstract | `sarod_port.lef`, pins on M5, supply on M6 | `sarod_ckpt.lef`, pins on M5 and M6 by edge, supply on M8 and M9, obstructions M1 to M9 | KLayout: pins, edges and layers against the database and the GDS |
| Liberty, SS, TT, FF | `sarod_port_{slow,typical,fast}.lib` | `sarod_ckpt_{slow,typical,fast}.lib`, clock insertion to every register | OpenSTA: pins and clock insertion against the database |
| Netlist | `sarod_port.v` | `sarod_ckpt.v` | sign-off's lvs on the same GDS and database, byte-equal to sign-off's netlist |
| SPEF | `sarod_port.spef` | `sarod_ckpt.spef` | OpenSTA, in every SDC session |
| SDC, func and shift | `sarod_port_{func,shift}_{slow,typical,fast}.sdc` | `sarod_ckpt_{func,shift}_{slow,typical,fast}.sdc` | OpenSTA: no unmatched name, no unconstrained endpoint, every port's slack as with the project's constraints |

The SDC stands alone: port delays are numbers for each corner, where the
project's constraints refer to a register's clock arrival through the
sign-off command's helper. The kit's extraction rules have one model, so one
SPEF serves all three corners. Release 2.0's views come from run
release-2's final databases (top-route-9's top, signed off), built and read
back in 609 s by `make signoff`; release 1.0's came from top-route-6 (run
views-3, and again in run release-1 in 385 s) and carried its open timing.
The top's GDS labels no supply pin, and its LEF gives VDD and VSS on the
M8 and M9 straps.

## Release

The commits after release 2.0 change the RTL, so release 2.0's figures
below are not those of HEAD, whose top is not signed off (Status).

Release 2.0 is commit a8d48df. Its `make signoff` from a clean checkout on
an empty build folder, run release-2 (`runs/release2.rst`), rebuilt the
partition of port-eco-5 byte for byte and the top of top-route-9 with the
same figures, and took 5 hours 49 minutes up to the top's sign-off verdict
(6 hours 39 minutes with the top's release run after its plain run).
Both levels are signed off; the project's clock
report and flat timing fail on the top, so `make signoff` exits 1. The
commit after a8d48df adds this record and the tree trial's patch in
`runs/` and changes no design, constraint or flow file.

| Level | Sign-off | Release bars | Setup at SS (func) | Worst hold | DRC | IR drop VDD / VSS |
| --- | --- | --- | --- | --- | --- | --- |
| `sarod_port` | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed | +0.9 ps, TNS 0 (shift +401.8) | +1.2 ps at FF (shift), +2.3 ps (func) | 0 on 36 of 54 windows | 0.33% / 0.31% |
| `sarod_ckpt` | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | +9.1 ps, TNS 0 (shift +3,183.3) | +3.9 ps at FF, both modes | 0 on 136 of 680 windows | 1.23% / 1.36% |

The project's own scripts on the same build: flat timing fails (func setup
-77.2 ps at SS, shift hold -5.5 ps at FF; func hold +2.6 ps at FF), the
clock report fails on core_clk skew (115.8 ps at SS), scan shift passes
(2 of 2 and 11 of 11 chains), the scan-input check and the four-state
check pass, hold buffers 7.97%, 7.93% and 7.95%, SLVT 0%, utilization
58.04% and channels at most 10.805 um pass, and every script's bad cases
fail as intended. The hand-off views of both levels were built from the
run's databases and read back in 609 s.

Release 1.0 (commit 16efc35, run release-1, `runs/release.rst`) rebuilt
port-eco-4 and top-route-6: the partition passed, and the top was SIGNOFF
OPEN (func setup -43.0 ps at SS, hold -14.5 ps at FF).

## Documents

- `doc/plan.rst`: the plan, with units, clocks, floorplan, power and budgets.
- `doc/interface.rst`: ports, registers and behaviour at the boundary.
- `doc/design_review.rst`: findings against the plan and their cover.
- `doc/integration.rst`: integration notes for the chip team.
- `doc/models.rst`: the Murphi models and what they found.
- `runs/`: the runs table and a record of each run that decided something.

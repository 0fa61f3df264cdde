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

![Top level routed: four partitions along the south edge, sixteen SRAMs in facing pairs, log control in the middle channel, shared logic in the north region (run top-route-2)](runs/sarod_ckpt_final.png)

## Targets and results

Each figure names the run and commit that made it (runs table in
`runs/runs.rst`). Routed figures come from the sign-off command (`signoff
run`) or from the project's own scripts on the routed database. Top-level
figures rest on the partition's abstract and the SRAM's typical-only model,
so they are estimates. A dash means the figure does not exist yet.

| Target (the specification's) | Limit | Measured | Run, commit | State |
| --- | --- | --- | --- | --- |
| Setup at SS, partition, routed | 0 ps | func -25.9 ps on 4 rd_data endpoints (read_select paths; +11.1 ps before the ECO) (sign-off) | port-eco-1, 2c8c24b | open (signoff/pending) |
| Hold at SS, TT, FF, partition, routed | 0 ps | shift and func: -0.008 ps at FF on one input port path (send_data[27]); the crossing buffer's shift hold, -47.2 ps on 107 endpoints at FF before the ECO, is closed (sign-off) | port-eco-1, 2c8c24b | open (signoff/pending) |
| Setup and hold, top, routed | 0 ps | func setup -28.1 ps at SS on 90 endpoints (u_port1/deliver_valid to log_ctrl); hold met in both modes at SS, TT and FF (sign-off, on the partition's views) | top-route-2 (void layout, see Status), 2c8c24b | open (relayout) |
| Replay of a full log | 1,024 cycles | 1,024 cycles | bench test=workload | met |
| Marker on every tx after a command | within 7 cycles | 6 cycles | bench test=review | met |
| Partition cells | about 20,000 | 10,479 synthesized | port-place-2, 39af659 | below plan (plan, section 8) |
| Top cells of its own | about 17,000 | 45,152 synthesized | top-place-1, 39af659 | over plan |
| Partition utilization | 58% | 58.88% routed after the ECO (`scripts/utilization.tcl`) | port-eco-1, 2c8c24b | met |
| Outline | about 1.7:1 | 336.1 x 197.9 um, 1.70:1 | top floorplan on port-route-2 views | met |
| Top channels | at most 12 um | widest 10.846 um of 34 on top-route-2, measured against the stale partition footprint (47.21 um tall), so void | top-route-2 | open (relayout) |
| SLVT share | at most 25% | 0% of 115,738 standard cells in total (RVT and LVT only, `scripts/slvt_share.tcl`) | port-eco-1 and top-route-2 | met |
| rx_clk insertion and skew | 350 ps, 80 ps | 242.2 to 271.3 ps (late 294.1 ps), 29.0 ps at SS across the hierarchy (`scripts/clock_report.tcl`, flat) | port-eco-1 in top-route-2 | met |
| core_clk insertion and skew | 595 ps, 100 ps | 331.7 to 470.1 ps (late 504.1 ps), skew 138.5 ps at SS across the hierarchy, routed (`scripts/clock_report.tcl`, flat) | top-route-2 | open (skew) |
| cfg_clk insertion | 714 ps | 455.7 to 465.7 ps at SS, routed | top-route-2 | met |
| Hold buffers, partition | under 8% | 7.53% (cross-domain 4.18%, scan shift 2.63%, other 0.71%) | port-eco-1, 2c8c24b | met |
| Hold buffers, top and total | under 10% | top 6.85%, total 7.23% routed (top: SRAM input 0.04%, cross-domain 0.26%, scan shift 0.37%, other 6.18%) | top-route-2 and port-eco-1 | met |
| Static IR drop, partition | 0.5% | 0.34% (2.41 mV, VSS) (sign-off) | port-eco-1 | met |
| DRC, LVS, antennas, partition | clean | drc 0 violations, lvs pass; the kit has no antenna rules (sign-off) | port-eco-1 | met |
| Coverage | 90% lines and branches | top 98.5% / 96.9%, partition 97.5% / 96.9% | sign-off coverage | met |
| Mutants caught, top | 85% of 30, 70% of 20 control | 100%, 95% | CI mutants_top, 23ab9fc | met |
| Mutants caught, partition | 85% of 30, 70% of 20 control | 96.7%, 95% | CI mutants_port, 23ab9fc | met |
| Gate-level simulation, partition | every run, three random starts and all ones | 20 of 20 (sign-off gatesim) | port-eco-1 | met |
| Scan shift through every chain | every chain | partition 2 of 2 (1,450 and 2,128 flops); top 11 of 11 (4,430, 4,430, 195 flops of its own, and each partition's two) on the routed netlists (`make scan-shift`) | port-eco-1, top-route-2 | met |
| Flat timing across the hierarchy | equal to the levels' own | partition alone equals sign-off (func SS setup -25.9 ps, hold 0.0 ps at FF); flat top, routed: func setup -37.4 ps at SS (sign-off on the views: -28.1 ps), hold -4.4 ps at FF in func and shift (sign-off on the views: met), so the views hide 4.4 ps of hold inside the hierarchy | port-eco-1, top-route-2 | open |
| No control output unknown after reset | none | 0 unknown cycles in 500 (`tests/xprop`) | 470ea52 | met |

## Status

The design is not signed off. Both levels are routed, streamed to GDS and
run through the whole sign-off in both modes:

- Partition (run port-eco-1: port-route-2 and the shift-hold ECO
  `flow/port/eco_hold.tcl` on its routed database): 25 checks pass, slack
  fails on func setup at SS (-25.9 ps, 4 rd_data endpoints that the ECO's
  delay cells overloaded) and on one input port's hold at FF (-0.008 ps).
  The crossing buffer's shift hold, -47.2 ps on 107 endpoints before, is
  closed.
- Top (run top-route-2, on the ECO'd partition's views): routed with 0
  router violations after `flow/top/eco.tcl` between global and detailed
  routing (scan port buffers and test_mode gates, slew and setup repair).
  **This layout is not valid.** Sign-off's macros check found that its
  database holds the partition's master of an earlier outline (79.949 x
  47.21 um instead of 80.231 x 56.058 um): `1_synth.odb` had been made
  before the partition grew, and the floorplan step reused it while the die
  was sized from the new LEF. So the top's cells and wires were placed in
  the partitions' upper 8.85 um, and every physical figure of the top
  (channels, routing, GDS, wire-dependent timing) is void until the top is
  laid out again; `make top-layout` now makes `1_synth.odb` first.
  The full sign-off run on the final database failed structure and
  crossings on declarations that were then added to the configuration (a
  partial run of those two checks passes), and setup, slew and the
  equivalence of the partitions' scan_in pins (signoff/pending); bench and
  the other checks that had finished passed. The kernel then stopped that
  run out of memory, and a second run with nothing else on the machine the
  same way: the command's own process grows past 41 GB in its routing check
  of the top, on a 47 GB machine. That stays open as a 'tool:' row in
  signoff/pending; the router's own report (0 violations) stands in for the
  routing check, and the other checks run as partial runs (`signoff run
  --only`), which are no sign-off.

`make signoff` rebuilds both levels to GDS and runs the command and the
project's own scripts.

RTL freeze is declared at commit 470ea52: the RTL is unchanged since
955e972, and no report of the first full pass called for an RTL change.
After it, an RTL change needs a reason from a report, a review or a failing
test, and coverage is part of CI.

The project's own scripts cover what the command does not measure:

| Script | Measures |
| --- | --- |
| `scripts/hold_buffers.tcl` | hold-buffer area per level and in total, split into cross-domain, SRAM-input, scan-shift and other endpoints |
| `scripts/slvt_share.tcl` | SLVT share of cells |
| `scripts/utilization.tcl` | partition utilization (58% within one point) and top channel widths |
| `scripts/clock_report.tcl`, `scripts/flat_sta.tcl` | insertion delay and skew of each clock at every flop and SRAM pin across the hierarchy, and flat timing of both netlists with each copy's SPEF, in both modes at SS, TT and FF |
| `scripts/scan_shift.py` | a shift simulation through every chain of the final netlists |
| `tests/xprop` | a four-state Icarus simulation in which no control output may be unknown after reset |

Each is seen to fail on bad inputs in `tests/cases/` (`make metrics-cases`,
`make clock-tests`, `tests/scan/run.sh`, `tests/xprop/run.sh`).

Open items and known weaknesses:

- The top must be laid out again from synthesis: run top-route-2 stood on
  a stale partition footprint (Status), so its figures in the table above
  are void as layout figures and serve only to locate the next run's work.
- The sign-off command's own process runs out of this machine's 47 GB in
  its routing check of the top (signoff/pending, a 'tool:' row).
- Partition func setup (signoff/pending): the shift-hold ECO costed a delay
  cell's SS delay at 2.2 times its FF delay, but HB4 in place is 2.8 times,
  so four rd_data bits that took their delay at the endpoint miss setup at
  SS by up to 25.9 ps. Their delay belongs on the entry side of the read
  multiplexer, at a larger area cost.
- The ECO's detailed route of the touched nets alone stopped twice with
  DRT-1231 (a flop's SI pin without an access point under other nets'
  wires), so the stage routes the whole partition again from its guides,
  which moved other wires: one input port path lost its hold margin
  (-0.008 ps at FF).
- Top core_clk skew is 138.5 ps at SS across the hierarchy, routed, against
  100 ps; the SRAM clock pins' 55 to 60 ps lead was not measured on the
  routed top.
- Top func setup misses by up to 28.1 ps from the partitions'
  `deliver_valid` into log_ctrl (90 endpoints), and 117 pins break the
  0.32 ns slew limit at SS, on the test_mode net that the top's ECO gave 22
  more loads with placement wires. Both need a repair on the routed top.
- The top's ECO gates the partitions' scan_in pins with test_mode, so
  sign-off's equivalence check finds 8 partition inputs that differ from the
  synthesized netlist with scan_enable at 0. Gating scan_out alone would
  keep the func budget and the equivalence.
- Flat timing of the routed top shows -4.4 ps of hold at FF in both modes
  that sign-off on the partition's views does not see, and -37.4 ps of func
  setup at SS against the views' -28.1 ps.
- The func budget of 485 ps that the specification's limits give every
  other west-edge port also covers the scan ports, for which the
  requirements give only a shift budget; the chains of `u_port3` leave 300
  um from the west edge after 404 ps inside the partition. The top holds
  the scan ports at 0 in func (test_mode gates), so no func path exists.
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
- Surviving mutants: partition, the clock polarity of one entry gate and the
  overrun pulse spacing; top, the reset of link 2's transmit pipeline stuck
  inactive, which a planted copy of the fault does not reproduce.
- The four-state check does not see a skipped rx reset at the outputs with
  quiet inputs, and RTL X-checks are optimistic.

## Use

The test command, which CI runs, is `make ci`.

| Target | What it does |
| --- | --- |
| `make ci` | sign-off checks lock, design, bench, coverage and mutants at both levels, the partition flow through global placement, `signoff run --early` at both levels, and the floorplan checks |
| `make model` | the two Murphi models (outside CI) |
| `make port-place`, `make top-place` | one level through placement |
| `make port-final`, `make port-eco`, `make port-views` | the partition to GDS, its shift-hold ECO on the routed database (`flow/port/eco_hold.tcl`), and its LEF, Liberty (SS, TT, FF, each in a session of its own) and GDS in `build/flow/port/views` |
| `make top-layout` | the top from floorplan to GDS on the partition's views, with `flow/top/eco.tcl` (scan port buffers and test_mode gates, slew and setup repair) between global and detailed routing |
| `make metrics`, `make clock-report`, `make scan-shift`, `make xprop` | the project's own scripts on the final databases |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own scripts |

Tools needed: the `signoff` sign-off command, OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and, for `make model`, Debian's `rumur`.

## Documents

- `doc/plan.rst`: the plan, with units, clocks, floorplan, power and budgets.
- `doc/interface.rst`: ports, registers and behaviour at the boundary.
- `doc/design_review.rst`: findings against the plan and their cover.
- `doc/models.rst`: the Murphi models and what they found.
- `runs/`: the runs table and a record of each run that decided something.

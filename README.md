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

![Top level placed: four partitions along the south edge, sixteen SRAMs in facing pairs, log control in the middle channel, shared logic in the north region (run top-place-3)](runs/sarod_ckpt_place.png)

## Targets and results

Each figure names the run and commit that made it (runs table in
`runs/runs.rst`). Routed figures come from the sign-off command (`signoff
run`) or from the project's own scripts on the routed database. Top-level
figures rest on the partition's abstract and the SRAM's typical-only model,
so they are estimates. A dash means the figure does not exist yet.

| Target (the specification's) | Limit | Measured | Run, commit | State |
| --- | --- | --- | --- | --- |
| Setup at SS, partition, routed | 0 ps | +11.1 ps func, +399 ps shift (sign-off) | port-route-2, 3f42a28 | met |
| Hold at SS, TT, FF, partition, routed | 0 ps | func +1.3 ps; shift -24.3 / -37.7 / -47.2 ps on 13 / 66 / 107 crossing-buffer read paths | port-route-2, 3f42a28 | open (signoff/pending) |
| Setup and hold, top, routed | 0 ps | -561.7 ps setup at SS after the tree (scan_out[7]); not yet routed | top-layout on port-route-2 | open |
| Replay of a full log | 1,024 cycles | 1,024 cycles | bench test=workload | met |
| Marker on every tx after a command | within 7 cycles | 6 cycles | bench test=review | met |
| Partition cells | about 20,000 | 10,479 synthesized | port-place-2, 39af659 | below plan (plan, section 8) |
| Top cells of its own | about 17,000 | 45,152 synthesized | top-place-1, 39af659 | over plan |
| Partition utilization | 58% | 58.50% routed (`scripts/utilization.tcl`) | port-route-2, 3f42a28 | met |
| Outline | about 1.7:1 | 336.1 x 197.9 um, 1.70:1 | top floorplan on port-route-2 views | met |
| Top channels | at most 12 um | widest 10.846 um (middle channel) of 34, pin channels 6.0 um | top-layout on port-route-2, global route | met |
| SLVT share | at most 25% | 0% of 114,677 cells in total (RVT and LVT only, `scripts/slvt_share.tcl`) | port-route-2 and the top at global route | met |
| rx_clk insertion and skew, partition | 350 ps, 80 ps | 241 to 270 ps (late 293 ps), 28.8 ps at SS (`scripts/clock_report.tcl`) | port-route-2, 3f42a28 | met in the partition; top not routed |
| core_clk insertion and skew | 595 ps, 100 ps | partition 163 to 180 ps, 16.9 ps; across the hierarchy 398 to 515 ps, 116.8 ps at the tree (placement wires) | port-route-2; top-layout on port-route-2 | open (skew) |
| cfg_clk insertion | 714 ps | 431.5 to 442.6 ps at the tree | top-layout on port-route-2 | met at the tree, open until routed |
| Hold buffers, partition | under 8% | 6.92% (cross-domain 4.1%, scan shift 2.2%, other 0.6%) | port-route-2, 3f42a28 | met |
| Hold buffers, top and total | under 10% | top 6.74%, total 6.84% after global route (SRAM input 0.04%, cross-domain 0.22%, scan shift 0.37%, other 6.12% at the top) | top-layout on port-route-2 | met at global route, open until routed |
| Static IR drop, partition | 0.5% | passes sign-off's ir check | port-route-2 | met |
| DRC, LVS, antennas, partition | clean | drc and lvs pass; the kit has no antenna rules | port-route-2 | met |
| Coverage | 90% lines and branches | top 98.5% / 96.9%, partition 97.5% / 96.9% | sign-off coverage | met |
| Mutants caught, top | 85% of 30, 70% of 20 control | 100%, 95% | CI mutants_top, 23ab9fc | met |
| Mutants caught, partition | 85% of 30, 70% of 20 control | 96.7%, 95% | CI mutants_port, 23ab9fc | met |
| Gate-level simulation, partition | every run, three random starts and all ones | 20 of 20 | port-route-1 netlists, 470ea52 | met |
| Scan shift through every chain | every chain | partition 2 of 2 (1,450 and 2,128 flops) | port-route-2 | met in the partition |
| Flat timing across the hierarchy | equal to the levels' own | partition alone equals sign-off at every mode and corner (for example shift FF hold -47.2 ps); the flat top on its global-route database stopped at 296 SPEF warnings on the clock tap buffers' pins | port-route-2; top-layout on port-route-2 | open at the top |
| No control output unknown after reset | none | 0 unknown cycles in 500 (`tests/xprop`) | 470ea52 | met |

## Status

The design is not signed off. The partition is routed and streamed to GDS
(run port-route-2), and the whole sign-off runs on it with one open item,
the shift-mode hold of the crossing buffer's read paths (signoff/pending).
The top has its clock tree, routing and finish stages (`make top-layout`),
which were taken to global route on the first partition outline and rerun
on port-route-2's views through global route (no overflow), with detailed
routing running at the end of this pass. `make signoff` rebuilds both levels to
GDS and runs the command and the project's own scripts.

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

- Partition shift hold (signoff/pending): 107 read paths of the crossing
  buffer are up to 47 ps short at FF after routing, although the flow's
  shift session repaired them to +5 ps with placement wires. The same
  endpoints close func setup with 11 ps to spare, so the fix is an ECO that
  adds delay on the entry side of the read multiplexer.
- Top core_clk skew was 113.5 ps at the tree on the trial run, against 100
  ps, from a slow tail of log_ctrl leaves under the SRAM row; only 4 of 16
  SRAM clock pins were within the planned 55 to 60 ps lead at SS.
- The partitions' scan ports leave the top on the west edge, so in func the
  chains of `u_port3` miss their 485 ps budget by up to 562 ps
  (`scan_out[7]`) at the tree. Scan pins beside each partition, or a
  func-mode exception with its reason, are the candidates.
- The top's hold buffers are mostly on the partitions' receive inputs, where
  the view asks for about 115 ps of data delay at FF behind the rx_clk tree.
- OpenSTA passes no rising edge through an ICG whose SE pin is constant 1,
  so every own shift-mode session (flow repair, flat timing, clock report)
  leaves the SE pins unknown, as sign-off times the gated registers.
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
- The flat session could not read the SPEF that it estimates from the top's
  global-route database: 296 warnings on pins of the clock tap buffers
  (`clktap_*`) that the netlist does not hold, so the flat top has not been
  timed yet.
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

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

Each figure names the run and commit that made it. Placement figures are
at SS with 5% derates, 25 ps setup uncertainty and ideal clocks; top-level
figures rest on the partition's abstract and the SRAM's typical-only model,
so they are estimates. A dash means the figure does not exist yet.

| Target (the specification's) | Limit | Measured | Run, commit | State |
| --- | --- | --- | --- | --- |
| Clock, placed WNS at SS, partition | no worse than -44 ps (5% of 0.888 ns) at placement | +13.7 ps, TNS 0 | port-place-2, 39af659 | met |
| Clock, placed WNS at SS, top | no worse than -44 ps at placement | -8.2 ps, TNS -22.7 ps | top-place-3, caeeafd | met |
| Setup and hold closed at SS, TT, FF after routing | 0 ps | - | not routed | open |
| Replay of a full log | 1,024 cycles | 1,024 cycles | bench test=workload, 955e972 | met |
| Marker on every tx after a command | within 7 cycles | 6 cycles | bench test=review, 955e972 | met |
| Partition cells | about 20,000 | 10,479 synthesized, 11,295 placed with taps | port-place-2, 39af659 | below plan (section 8 of the plan) |
| Top cells of its own | about 17,000 | 45,152 synthesized | top-place-1, 39af659 | over plan |
| Partition utilization | 58% | 59% | port-place-2, 39af659 | met |
| Outline | about 1.7:1 | 334.8 x 197.1 um, 1.70:1 | top-place-3, caeeafd | met |
| Top channels | at most 12 um | middle 10.8 um, pin channels 6.0 um | top-place-3, caeeafd | met |
| SLVT share | at most 25% | 0% (RVT and LVT only) | port-place-2, top-place-3 | met |
| Mutants caught, top | 85% of 30, 70% of 20 control | 100%, 95% | CI mutants_top, 23ab9fc | met |
| Mutants caught, partition | 85% of 30, 70% of 20 control | 96.7%, 95% (with the partition bench) | CI mutants_port, 23ab9fc | met |
| core_clk insertion and skew | 595 ps, 100 ps | - | no clock tree yet | open |
| cfg_clk insertion | 714 ps | - | no clock tree yet | open |
| rx_clk insertion and skew | 350 ps, 80 ps | - | no clock tree yet | open |
| Hold buffers | 8% a partition, 10% top and total | - | no clock tree yet | open |
| Static IR drop | 0.5% partition, 1.5% top | - | not routed | open |
| DRC, LVS, antennas | clean | - | not routed | open |

## Status

The design is placed at both levels at 0.888 ns and is not signed off.
Closed: the specification, the two Murphi models, the RTL of every unit, the
testbench with its reference model, mutants at both levels, the constraints
of both modes at both levels, and placement of the partition and of the top
with the partition's abstract placed four times. `signoff run --early`
passes at both levels.

Open: clock trees, routing, GDS, the partition's final views, and every
sign-off check after placement (slack with propagated clocks, clock
latencies, hold buffers, power, IR drop, DRC, LVS, equivalence). These are
the next work. Known weaknesses:

- The partition's `deliver_ready` reaches 131 flip-flops through one
  multiplexer level and its buffer tree, which meets its 40% budget at
  placement but strains the rule of one gate between a port and a
  flip-flop.
- The partition's shift mode uses a second test clock, `scan_clk_core`, on
  its `core_clk` pin, because the sign-off command accepts a source latency
  only on a clock, and the planned top-level arrival (R8 of the review) must
  apply to that pin alone.
- The top's own logic is 45,152 cells against the planned 17,000, mostly
  flip-flops of the logs, the fabric and send stages and the counters.
- Two partition mutants survive: the clock polarity of one crossing-buffer
  entry's gate, invisible without delays, and the overrun pulse spacing,
  which the specification leaves loose.
- One top-level control mutant survives: the reset of link 2's transmit
  pipeline stuck inactive. The resets run asserts the core reset with every
  transmit path stalled and catches a planted copy of that fault, so why the
  drawn mutant escapes is not yet understood.
- A trial clock tree of the partition stopped in hold repair (RSZ-0060 after
  2,392 buffers) with rx_clk skew of 194 ps against the 80 ps limit, so the
  tree needs its own structure before routing.

## Use

The test command, which CI runs, is `make ci`.

| Target | What it does |
| --- | --- |
| `make ci` | sign-off checks lock, design, bench and mutants at both levels, the partition flow through global placement, `signoff run --early` at both levels, and the floorplan check |
| `make model` | the two Murphi models (outside CI) |
| `make port-place`, `make top-place` | one level through placement |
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

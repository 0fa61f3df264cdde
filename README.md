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

LAYOUT_PICTURE

## Targets and results

RESULTS_TABLE

## Status

STATUS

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

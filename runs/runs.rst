.. ============================================================================
.. runs.rst : table of flow runs and their figures
.. ============================================================================

=========
Run table
=========

Each run starts from an empty build folder at the commit named. Placement
runs are timed at SS with 5% derates, 25 ps setup uncertainty and ideal
clocks, on the database after the flow's post-placement repair. Routed runs
give the flow's final report at SS for setup and the sign-off command's
worst hold over both modes and all corners.
A dot means the stage was not reached, so the figure does not exist yet.
Top-level figures rest on the partition's abstract and on the SRAM's
typical-only model and are estimates. The records are in
``port_place.rst``, ``top_place.rst``, ``port_route.rst`` and
``top_route.rst``.

==============  =======  ==========  =======  =======  =======  ========  ===  =================
Run             Commit   Stage       WNS ps   TNS ps   Hold ps  Overflow  DRC  Area
==============  =======  ==========  =======  =======  =======  ========  ===  =================
port-place-1    831c736  placement   +13.7    0        +1.5     .         .    2,077 um2, 59.3%
port-place-2    39af659  placement   +13.7    0        .        .         .    2,076 um2, 59%
top-place-1     39af659  placement   -19.0    -29.6    .        .         .    6,819 um2, 44.4%
top-place-2     39af659  placement   -3.3     -17.7    .        .         .    6,800 um2, 44.6%
top-place-3     caeeafd  placement   -8.2     -22.7    .        .         .    6,864 um2, 34.8%
port-route-1    cea3c70  final       +16.9    0        -188.4   0         0    2,352 um2, 66.95%
port-route-2    3f42a28  final       +11.1    0        -47.2    0         0    2,456 um2, 58.50%
port-eco-1      2c8c24b  ECO final   -25.9    -59.6    -0.008   0         0    2,454 um2, 58.88%
top-route-2     2c8c24b  final       -28.1    -885.2   +0.3     0         .    7,669 um2 top
port-eco-2      6fe85c5  ECO final   +11.5    0        -0.95    0         0    .
port-eco-4      7327cef  ECO final   +11.5    0        +1.3     0         0    2,462 um2, 59.09%
top-route-3     6fe85c5  final       -40.4    -386.2   -21.9    0         0    7,680 um2 top
top-route-4     52c0093  final       -44.3    -1842.0  -30.8    0         0    7,766 um2 top
top-eco-1       cea696e  ECO trial   -35.0    -72.3    -21.1    .         .    114 swaps
top-route-6     c385ee6  final       -43.0    -1733.0  -14.5    0         0    7,662 um2 top
release-1       16efc35  final       -43.0    -1733.0  -14.5    0         0    7,662 um2 top
top-route-7     f4cc414  final       -68.7    -167.4   -21.0    0         0    7,644 um2 top
top-eco-3       6f72482  ECO final   -70.1    -157.9   -3.1     0         0    7,660 um2 top
top-eco-4       d09c20d  ECO final   -69.9    -221.6   -0.3     0         0    7,661 um2 top
top-route-8     c19f50e  ECO final   -12.9    -102.2   +4.6     0         0    7,664 um2 top
port-route-3    6c0ff31  final       .        .        -83.4    0         0    2,458 um2, 57.37%
port-eco-5      6c0ff31  ECO final   +0.9     0        +1.2     0         0    2,467 um2, 58.04%
top-route-9     6f2948d  ECO final   +9.1     0        +3.9     0         0    7,708 um2 top
release-2       a8d48df  ECO final   +9.1     0        +3.9     0         0    7,708 um2 top
top-route-10    8aaddc2  final       -31.8    -675.9   -32.7    0         0    7,682 um2 top
top-route-11    d0aebef  ECO final   +5.9     0        -39.6    0         0    7,753 um2 top
top-route-12    9bdcd31  ECO final   +5.1     0        +1.7     0         0    7,882 um2 top
top-route-13    9513a1a  ECO final   +5.1     0        +1.7     0         0    7,882 um2 top
port-eco-6      8ec4d59  ECO final   +0.4     0        +1.1     0         0    2,468 um2, 58.07%
top-route-14    8a6c53e  ECO final   +5.0     0        +1.2     0         0    7,826 um2 top
==============  =======  ==========  =======  =======  =======  ========  ===  =================

top-route-10 is the top laid out from synthesis at 8aaddc2, with the
mended log control and coordinator, on the views of port-eco-5 built
again byte for byte (``top_route.rst`` section 15). Its swap stage applied
no swap, since a shift output hold miss that the swaps did not touch
counted as broken, and its hold stage's route did not end clean, so its
figures are sign-off's on the routed database without either stage
(SIGNOFF FAIL, 25 passed).

top-route-11 is the top laid out from synthesis at d0aebef, with the
marker epoch comparison registered at the log, on the same partition
views (``top_route.rst`` section 16). Its swap stage applied 158 swaps
(func SS setup -9.7 to +5.5 ps), and its hold stage's route stalled at
237 violations, so its figures are sign-off's on the routed database with
the swaps and without the hold stage's cells (SIGNOFF OPEN, 27 passed,
with slack and electrical pending).

top-route-12 is the top laid out again from synthesis at 9bdcd31 (the RTL
of d0aebef), on the views of the partition's release run at the same
commit, with the hold stage first, its route in a new session on the
database's global routes, the swap stage after it and a touch stage
(``top_route.rst`` section 17; the touch stage's comparison rule is
21a60ea's). Its figures are sign-off's on the final database (SIGNOFF
PASS, 29 passed).

top-route-13 is the top laid out again from synthesis at 9513a1a on the
partition of port-eco-5, rebuilt at the same commit, with a step after the
supply grid that lengthened the one strap whose end lay inside a V5 cut's
enclosure (``top_route.rst`` section 18). Every stage gave top-route-12's
figures. Its sign-off
is SIGNOFF FAIL, 28 passed, on levels alone: the partition's last
sign-off folder held only a drc run. The sign-off's drc with the draw of
seed 9 passed.

release-2 is ``make signoff`` from a clean checkout at a8d48df, release
2.0 (``release2.rst``). It rebuilt the partition of port-eco-5 byte for
byte and the top of top-route-9 with the same figures at every stage, and
both levels are SIGNOFF PASS; the project's clock report and flat timing
fail on the top.

release-1 is ``make signoff`` from a clean checkout at 16efc35, release
1.0 (``release.rst``). It rebuilt the partition of port-eco-4 and the top
of top-route-6 byte for byte, and its figures are sign-off's as for
top-route-6. The partition passes (SIGNOFF PASS, also under the release
bars) and the top is SIGNOFF OPEN.

port-route-3 and port-eco-5 are the partition laid out for 58% at 14
threads with its two ECO rounds (``port_route.rst`` section 9), in a
checkout of its own at c19f50e with the partition changes of 6c0ff31; port-route-3's hold figure is the shift hold at FF before the
ECO (the ECO's own session), port-eco-5's figures are sign-off's (SIGNOFF
PASS).

top-route-9 is the top laid out from synthesis on port-eco-5's views at
6f2948d, 14 threads (``top_route.rst`` section 13): ``send_stage`` keeps
fabric_in valid off ``marker_epoch``'s enable, the trunk trims each
partition pin by the drive of its last buffer, and the routed hold stage
aims 14 ps higher on paths across the partition pins. Sign-off: SIGNOFF
PASS, 30 checks passed, once the pending row of top-route-8's setup miss was
removed and the partition signed off again; the project's clock report fails on core_clk skew (115.8 ps at
SS) and flat timing fails (board_id setup, -77.2 ps at SS). Rebuilt from a
clean checkout as release-2.

top-route-8 is top-route-7's placement and tree routed again at c19f50e:
the global-route ECO and the routed sessions read the SDC after the wires,
as sign-off does, the functional scan inputs' setup paths are false, and
the hold stage routes only the changed nets (``top_eco.rst`` section 7).
Sign-off: SIGNOFF OPEN, 28 passed, slack open on fabric_in0_valid alone;
hold passes at every corner and no pin breaks the slew limit.

top-eco-4 is the same source through the stage of d09c20d, which puts a
chain before a net's fork where its other loads are tight and gives every
pin over 92% of its slew limit a stronger driver (``top_eco.rst`` section
6.4); its figures come from the same sources as top-eco-3's.

top-eco-3 is top-route-7's routed database taken through the routed hold
and slew stage (``make top-route-hold`` with the scripts of 6f72482, then
``make top-final``; ``top_eco.rst`` section 6): 215 BUFx2 in front of hold
misses, 16 stronger drivers and one BUFx6f for the pins over the slew
limit, and the whole top routed again from its global routes. Its figures
are sign-off's (setup at SS in func, hold at FF, cell area), and its DRC
column is the whole run's drc check. top-eco-2, the same stage with only the changed
nets routed again, stopped on DRT-1231 in the router's first iteration and
has no row.

top-route-7 is the top whose tree is fitted on the clock model calibrated
against top-route-6's routed wires (``top_route.rst`` section 11), on
top-route-6's placement, with the tree, route, routed ECO and final stages
at f4cc414. Its figures are sign-off's (setup at SS in func, hold at FF),
and its DRC column is the whole run's drc check. The routed ECO applied 164
LVT swaps in its second round.

top-route-6 is the top with every late clock branch tapped again from the
trunk and its north spur (``top_route.rst`` section 10), on the placement
that ``make top-layout`` made at c9852c6; the tree and route stages ran at
c385ee6 and the final stage at 5a6f829. Its figures are sign-off's (setup at
SS in func, hold at FF), and its DRC column is the whole run's drc check.
The routed ECO applied no swap. top-route-5 (c9852c6 to df53c27) was
stopped after its tree each time, and once in detailed routing, since its
trees kept the late leaves that section 10.1 of that record traces; it has
no row.

top-route-4 is the top laid out again with the core_clk trunk and the new
grid (``top_route.rst`` section 9). Its figures are sign-off's (setup at SS
in func, hold at FF), and its DRC column is the whole run's drc check.

top-eco-1 is the routed-top ECO stage (``make top-route-fix``) on a copy
of top-route-3's routed database (``top_eco.rst``): RVT cells on failing
func setup paths swapped for their LVT twins, with no new routing. Its
figures come from the stage's own sessions with extracted wires, one
corner each (setup at SS, hold at FF), not from sign-off. The drop-map
trials of the new grid (``top_ir.rst``), the comparison of flat timing
with the partition's views (``flat_views.rst``) and the hand-off views
(``views.rst``) have records of their own and no row here.

port-eco-2 and port-eco-4 are the two ECO rounds on port-route-2
(``port_route.rst`` section 8): round one with a cell's SS delay counted
at 3.0 times its FF delay and a full reroute, round two a swap of one LVT
cell for its RVT twin with no new routing. port-eco-4 is signed off
(SIGNOFF PASS); its area is the standard-cell area in sign-off's figures.
port-eco-3 was round two with an inserted cell and only its nets routed
again, stopped when the router stalled at 51 violations; it has no row.

top-route-3 is the top laid out again from synthesis on the right
partition footprint (``top_route.rst`` section 8). Its setup and hold are
sign-off's worst over both modes and all corners (hold: scan_in[3] into
u_port1 in func at SS); its DRC column is sign-off's drc check in a
partial run of its own, and the routing check passed as well (section 8).

top-route-2 is the first routed top (``top_route.rst`` section 7), on
port-eco-1's views. Its layout is void: its database held the partition
footprint of an earlier outline (47.21 um tall instead of 56.058 um). Its
setup and hold are sign-off's on that database, its DRC has no figure, and
its area is the top's own standard cells. top-route-1 (section 6 there) was stopped in detailed
routing and has no row.

port-eco-1 is the shift-hold ECO on port-route-2's routed database
(``port_route.rst`` section 7); its figures are sign-off's, and its DRC
column is sign-off's drc check (the router ended with 0 as well).

port-route-1 stood on the outline of port-place-2 (79.95 x 47.21 um);
port-route-2 on 80.23 x 56.06 um. Their area is after the tree for
port-route-1 and routed for port-route-2. Both hold figures are shift-mode
misses on the crossing buffer's read paths (``port_route.rst``).

top-place-1 ran on the partition of port-place-1 (69.2 x 54.4 um), before
the partition was widened in the same commit.

port-eco-6 and top-route-14 are both levels laid out from an empty build
folder with the design rule manual's gaps at short edges on M2 and M3 in
the router's rule (``port_route.rst`` section 10, ``top_route.rst``
section 19). The top's synthesis and its stages up to the swap stage ran
at 8ec4d59, its touch and final stages at 8a6c53e, whose change acts in
the touch stage alone. Their figures are sign-off's on the final
databases (SIGNOFF PASS at both levels, 28 and 29 passed).

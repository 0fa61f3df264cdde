.. ============================================================================
.. top_ir.rst : top static IR drop, cause and grid redesign
.. ============================================================================

==========================
Top static IR drop
==========================

1 Failure
=========

The sign-off run of top-route-3 failed its static drop check on both rails,
against the top's share of 1.5% of 0.7 V (10.5 mV)::

    Net              : VDD
    Worstcase IR drop: 3.57e-02 V
    Percentage drop  : 5.10 %
    Net              : VSS
    Worstcase IR drop: 3.77e-02 V
    Percentage drop  : 5.39 %

The load is 158 mW: 16 SRAMs at 6.17 mW (the workload's 3.17 mW plus the
3 mW of the specification), four partitions at 7.03 mW (run port-eco-4) and
31 mW of the top's own cells. Each VDD bump carries 5.4 to 9.9 mA and each
VSS bump 6.9 to 13.4 mA (225 mA per rail).

2 Split of the worst path
=========================

``scripts/ir_split.py`` reads the check's pin voltages and segment currents.
The segment resistances come from ``write_pg_spice`` on the same database,
with the check's layer resistances, and a solve of that copy gave currents
identical to the check's, byte for byte. Every node draws from a neighbour
nearer the bumps, so the path of least summed I x R from the bumps to a pin
equals its drop. For both worst pins that sum matched the solver to 0.1 mV.
The netlist is not kept, so ``write_pg_spice`` must be run again on the
database to repeat the split. The table gives the drop by level on the two
worst paths.

=================  ========  ========
Level              VDD mV    VSS mV
=================  ========  ========
M9                 13.41     10.39
V8                 0.73      0.69
M8                 6.47      6.36
V7                 0.37      0.19
M7                 7.25      7.63
V6, M6, V5, M5     1.35      2.96
V2 to V4           1.65      3.46
M1, V1, M2         4.49      6.04
total              35.72     37.72
=================  ========  ========

The drop map of top-route-3 showed the M1 pins of both rails at 20 to 35 mV
over the whole north region and the middle channel, not only at the worst
pins. (``sarod_ckpt_ir.png`` now holds the map of top-eco-4, drawn by the
same script from that run's check files, 0 to 9.8 mV.) Three causes stand out.

- No bump sat on a crossing of its net. Each VDD bump lay 7.5 um and each
  VSS bump 4.3 um along a 1.6 um M9 strap from the nearest M8 strap, and the
  whole bump current ran that length (VDD at (258.3, 25), 7.4 mA, 13.4 mV
  of M9 on the worst path).
- M7 straps 21.6 um apart are the only way from M8 to M6. The worst paths
  ran 33 um (VDD) and 11 um (VSS) down one 0.544 um M7 strap.
- The worst cells sit at the mouth of an SRAM pin channel, in four short
  rows where no M5 strap passes. Their 18 nm rails reached a strap 3 to 27 um
  away.

3 Grid change
=============

Each trial rebuilt the grid with pdngen on a copy of the signed-off
database and solved it with ``analyze_power_grid``, with the check's layer
resistances, instance powers and bump boxes. The old grid in this set-up
(ir-trial-0) gave 5.10% and 5.39%, as the check did. The table gives each
step, and each row keeps the changes above it.

===========  =========================================  ======  ======
Run          Change                                     VDD %   VSS %
===========  =========================================  ======  ======
ir-trial-0   grid of top-route-3                        5.10    5.39
ir-trial-1   M8 2 um at 10 um and M9 2 um at 12.5 um,   1.88    2.46
             M8 1 um off the bumps
ir-trial-3   M9 at 6.25 um, bumps centred on crossings  1.80    2.42
ir-trial-5   M5 pitch 5.202 um, a pair in every pin     1.75    2.03
             channel
ir-trial-6   M7 pairs 10.8 um apart                     1.23    1.61
ir-trial-7   M7 pairs 7.2 um apart                      1.09    1.56
===========  =========================================  ======  ======

ir-trial-7 is the new ``flow/top/pdn.tcl``. M8 and M9 run at the 2 um
maximum width of both layers, and every bump now lands on a crossing of its
net. The M5 pitch is one sixteenth of a port's SRAM column, so a strap pair
runs through each pin channel. The mean drop falls from 24.3 to 3.9 mV on
VDD and from 28.0 to 6.5 mV on VSS.

The table gives the share of routing tracks that the supply straps take,
with their spacing, over the die (M5 and M6 outside the partitions).

=====  ============  ============
Layer  top-route-3   ir-trial-7
=====  ============  ============
M5     10.1%         10.4%
M6     12.8%         12.8%
M7     6.0%          16.8%
M8     13.3%         39.2%
M9     12.5%         60.3%
=====  ============  ============

The routed top used 51 mm of M7, about 5% of its tracks, so the straps
leave ample room. M8 and M9 carry no signals.

4 Open items
============

The worst VSS pin of ir-trial-7 is 10.9 mV, 0.4 mV over the share, at two
``core_clk`` buffers (``clkbuf_6_6_0_core_clk`` at (104.2, 155.5)) that
share a rail 1.3 um from the pin channel's straps. Their last 1.3 um of rail
and the via stack take 4.5 mV. Every pin away from that rail is within
9.4 mV (1.35%), so the fix for such a spot is to keep strong clock buffers
off the short rows of the pin channel mouths. The trials kept the placement and routing of
top-route-3, so the figures are estimates until the top is rebuilt with the
new grid and sign-off runs on it. DRC of the new grid and its effect on
routing were not checked here. The bump pattern of the sign-off
configuration is unchanged. It feeds each bump through a 1.6 um box, which
is harsher than a real bump pad.

The top was then laid out again with this grid (run top-route-4), and the
whole sign-off run's ir check read 1.13% on VDD (7.9 mV at
``clktap_u_log1_u_bank2_u_ram_2``) and 1.37% on VSS (9.6 mV at
``clktap_u_log2_u_bank3_u_ram_4``), within the top's 1.5%. Its drc check
passed on the new grid, and global routing had no overflow.

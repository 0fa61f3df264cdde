# ============================================================================
# route_prepare.tcl : trunk rule, core_clk to cfg_clk hold left out
# ============================================================================

# The trunk runs from the core_clk port through the long-wire buffers to
# the tree's second level. Its nets get double spacing, and double width on
# M6 and M7, where the trunk runs. Double width on M4 and M5 too left 30
# Rect Only violations at the trunk's vias that detailed routing never
# cleared (run top-route-1, iterations 8 to 17).
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing { *2 }
set block [ord::get_db_block]
set rule  [$block findNonDefaultRule clock_trunk]

set nets [list [$block findNet core_clk]]
set trunk 0
while {[llength $nets]} {
  set nets [lassign $nets net]
  $net setNonDefaultRule $rule
  incr trunk
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(wire|delaybuf|clkbuf_(regs_)?[0-2]_)} [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
}
puts "route: clock_trunk rule on $trunk nets"

# The stage's repair has both corners loaded, so it would see the false
# hold between core_clk and cfg_clk (cts.tcl). route_finish.tcl puts the
# checks back before the SDC is written.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Global route's repairs time the clock with the tree stage's clock net
# delays, as the stages before (clock_delays.tcl)
source $::env(SAROD_ROOT)/flow/top/clock_delays.tcl

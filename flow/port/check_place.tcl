# ============================================================================
# check_place.tcl : stop the flow on unsound constraints, macros or supplies
# ============================================================================

set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The written SDC of the earlier stages drops any constraint whose objects
# matched nothing, so the source SDC is read again here and its warnings are
# kept. The stage's result is written from the database only.
utl::teeStringBegin
read_sdc $::env(PORT_FLOW_SDC)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    lappend failures "sdc: [string trim $line]"
  }
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [utl::teeStringEnd]
foreach line [split $setup_messages "\n"] {
  if {[regexp {^Warning: (.*)} $line -> message]} {
    lappend failures "check_setup: $message"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro [$inst getName] is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Port and repair buffers added by placement join the supplies by the rules
# that the power grid stored
global_connect

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 5} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unconnected > 5} {
  lappend failures "[expr {$unconnected - 5}] more supply pins are unconnected"
}

# Cells are not on their rows yet, so only the fixed grid is traced here
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
  foreach failure $failures {
    puts "check_place: $failure"
  }
  error "check_place: [llength $failures] problems after global placement"
}
puts "check_place: constraints, macros and supplies are sound"

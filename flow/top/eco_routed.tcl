# ============================================================================
# eco_routed.tcl : threshold-voltage swaps on the routed top
# ============================================================================

# Routing the changed nets again on the routed top stopped the router in
# its first iteration (run top-route-3): 1,826 nets, most never edited,
# failed its connectivity check, and it ended on a segmentation fault. This
# stage routes nothing. It swaps RVT cells on the failing functional setup
# paths at SS for their LVT twins, which have the same footprint and pins in
# the kit, so every wire stays valid and only the GDS cells change.

set source  $::env(ECO_SOURCE)
set results $::env(RESULTS_DIR)
set spef    $::env(ECO_SPEF)
# Paths are taken up to this slack, ps
set setup_margin 5

proc fail {text} {
  puts "eco_routed: FAIL $text"
  exit 1
}

foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $source
set block [ord::get_db_block]
# The clock tap nets renamed apart from their buffers, as the final report
# does, so that the SPEF names them all
source $::env(SAROD_ROOT)/flow/top/final_prepare.tcl

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------

# Extracted once per source; later rounds and the checks read the same file
if {![file exists $spef] || [file mtime $spef] < [file mtime $source]} {
  if {![file exists $::env(RCX_RULES)]} { fail "no extraction rules $::env(RCX_RULES)" }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef $spef

# The constraints after the wires, as sign-off reads them, so that the port
# budgets count from the register that sign-off picks (at_mean_arrival)
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) slow
read_sdc $::env(SAROD_ROOT)/constraints/sarod_ckpt_func.sdc
unset ::env(SIGNOFF_ROLE)

puts "eco_routed: before, func at SS, extracted wires"
report_worst_slack -max -digits 1
report_tns -max -digits 1

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

array set master_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
set inst_count [llength [$block getInsts]]
set net_count  [llength [$block getNets]]
array set wire_before {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { set wire_before([$net getName]) [list [$wire length] [$wire count]] }
}

set keep_file $results/eco_keep.txt
set kept [dict create]
if {[file exists $keep_file]} {
  set fh [open $keep_file]
  foreach name [split [string trim [read $fh]] \n] {
    if {$name eq ""} continue
    if {[$block findInst $name] eq "NULL"} { fail "kept instance $name not found" }
    dict set kept $name 1
  }
  close $fh
}
puts "eco_routed: [dict size $kept] instances kept from earlier rounds"

# The resizer's own VT swap (repair_timing -sequence vt_swap) is not used.
# It stopped on signal 11 in the global router's callback, and with the
# router set up it changed routed wires (net _00018_ in a trial). Each RVT
# cell on a failing path is swapped with replace_cell instead, which leaves
# the wires alone. The flip-flops are RVT by the flow's choice and barred
# from repair, but on a failing path their LVT twins set up 7 to 10 ps
# sooner at SS and switch 15 to 20 ps sooner, so they are swapped as well.
proc twin {inst} {
  set master [get_property $inst ref_name]
  if {![regexp {^(.+)_ASAP7_75t_R$} $master -> base]} { return "" }
  return [get_lib_cells -quiet */${base}_ASAP7_75t_L]
}

for {set pass 1} {$pass <= 3} {incr pass} {
  set swapped 0
  foreach path [sta::find_timing_paths -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $setup_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [get_cells -of_objects $pin]
      set name [[sta::sta_to_db_inst $inst] getName]
      if {[dict exists $kept $name]} continue
      set lvt [twin $inst]
      if {$lvt eq ""} continue
      replace_cell $inst [lindex $lvt 0]
      incr swapped
    }
  }
  puts "eco_routed: pass $pass, $swapped cells swapped"
  if {$swapped == 0} break
}

puts "eco_routed: after the swaps, func at SS, extracted wires"
report_worst_slack -max -digits 1
report_tns -max -digits 1

# ----------------------------------------------------------------------------
# Twins only
# ----------------------------------------------------------------------------

if {[llength [$block getInsts]] != $inst_count || [llength [$block getNets]] != $net_count} {
  fail "the repair added or removed instances or nets"
}
foreach net [$block getNets] {
  set wire [$net getWire]
  set now [expr {$wire eq "NULL" ? "none" : [list [$wire length] [$wire count]]}]
  set was [expr {[info exists wire_before([$net getName])] ? $wire_before([$net getName]) : "none"}]
  if {$now ne $was} { fail "the wire of [$net getName] changed" }
}

# Same size, same pins on the same layers, same obstructions. The twins'
# implant obstructions differ only in name (RVTN against LVTN).
proc shapes {master} {
  set found [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend found [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set layer_name [expr {$layer eq "NULL" ? "" : [regsub {^[RL]VT} [$layer getName] VT]}]
    lappend found [list OBS $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $found]
}

set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set old $master_before($name)
  set new [[$inst getMaster] getName]
  if {$old eq $new} continue
  if {![regexp {^(.+)_ASAP7_75t_R$} $old -> base] || $new ne "${base}_ASAP7_75t_L"} {
    fail "$name changed from $old to $new, which is no RVT to LVT twin"
  }
  set db [ord::get_db]
  if {[shapes [$db findMaster $old]] ne [shapes [$db findMaster $new]]} {
    fail "$old and $new differ in size, pins or obstructions"
  }
  lappend swaps [list $name $old $new]
}

set fh [open $results/eco_swaps.tsv w]
foreach swap $swaps { puts $fh [join $swap \t] }
close $fh
puts "eco_routed: [llength $swaps] RVT cells swapped for their LVT twins"

write_db $results/5_route_swap.odb

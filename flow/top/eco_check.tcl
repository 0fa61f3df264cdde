# ============================================================================
# eco_check.tcl : one mode and corner before and after the swaps
# ============================================================================

set source  $::env(ECO_SOURCE)
set results $::env(RESULTS_DIR)
set mode    $::env(ECO_MODE)
set corner  $::env(ECO_CORNER)
set spef    $::env(ECO_SPEF)
set tag     ${mode}_$corner
# Endpoints at or above this slack before the swaps are not listed, ps
set watch   100.0

proc fail {text} {
  puts "eco_check: FAIL $text"
  exit 1
}

file delete $results/eco_check_$tag.txt $results/eco_reject_$tag.txt

# ----------------------------------------------------------------------------
# Libraries, database, constraints, wires
# ----------------------------------------------------------------------------

source $::env(SAROD_ROOT)/flow/top/eco_session.tcl

# ----------------------------------------------------------------------------
# Endpoint slacks
# ----------------------------------------------------------------------------

# Endpoints under the watch limit
proc endpoint_slacks {side} {
  set found {}
  foreach path [sta::find_timing_paths -path_delay $side -group_path_count 10000000 \
                  -endpoint_path_count 1 -slack_max $::watch] {
    dict set found [get_full_name [get_property $path endpoint]] [list [get_property $path slack] $path]
  }
  return $found
}

proc summary {when side} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set label [dict get {min hold max setup} $side]
  puts [format "eco_check: %-6s %-5s %-7s %-5s wns %7.1f ps  tns %8.1f ps" \
    $when $::mode $::corner $label $worst $total]
  return $worst
}

set sides [expr {$corner eq "slow" ? {min max} : {min}}]
foreach side $sides {
  set worst_before($side) [summary before $side]
  set before($side) [endpoint_slacks $side]
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# ECO_SWAPS may name another list, such as a case under tests/cases
set swap_file $results/eco_swaps.tsv
if {[info exists ::env(ECO_SWAPS)]} { set swap_file $::env(ECO_SWAPS) }
if {![file exists $swap_file]} { fail "no swap list $swap_file" }
set swapped [dict create]
set fh [open $swap_file]
while {[gets $fh line] >= 0} {
  if {$line eq ""} continue
  lassign [split $line \t] name old new
  set inst [get_cells -quiet $name]
  if {$inst eq ""} { fail "swapped instance $name not found" }
  if {[get_property $inst ref_name] ne $old} { fail "$name is [get_property $inst ref_name], not $old" }
  replace_cell $inst $new
  dict set swapped $name $new
}
close $fh
puts "eco_check: [dict size $swapped] swaps applied"

# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------
# A swap breaks a path when an endpoint that passed ends below 0 ps, or
# when one that already failed loses more than the tolerance. Swaps far
# from a failing endpoint still move its slack by hundredths of a ps, and
# the hold stage that follows aims well above that. Hold counts at every
# corner and setup at SS.
set tolerance 0.5

set broken 0
set rejects [dict create]
foreach side $sides {
  set worst_after($side) [summary after $side]
  dict for {end found} [endpoint_slacks $side] {
    lassign $found slack path
    set was [expr {[dict exists $before($side) $end] ? [lindex [dict get $before($side) $end] 0] : $watch}]
    if {$slack >= 0 || ($was < 0 && $slack >= $was - $tolerance)} continue
    incr broken
    # Swapped cells on the path, and on its nets and the endpoint cell's
    # nets (its clock leaf among them), whose pin loads changed
    set pins [lmap point [get_property $path points] { get_property $point pin }]
    set end_pin [get_property $path endpoint]
    if {![get_property $end_pin is_port]} {
      lappend pins {*}[get_pins -of_objects [get_cells -of_objects $end_pin]]
    }
    set found 0
    foreach net [get_nets -quiet -of_objects $pins] {
      foreach pin [get_pins -quiet -of_objects $net] {
        set name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
        if {[dict exists $swapped $name]} {
          dict set rejects $name 1
          incr found
        }
      }
    }
    puts [format "eco_check: broken %s %s %.2f ps, was %.2f ps, %d swapped cells near" \
      [dict get {min hold max setup} $side] $end $slack $was $found]
  }
}

set fh [open $results/eco_reject_$tag.txt w]
foreach name [dict keys $rejects] { puts $fh $name }
close $fh

set result [expr {$broken == 0 ? "pass" : "fail"}]
set fh [open $results/eco_check_$tag.txt w]
puts -nonewline $fh "$result $mode $corner broken $broken rejected [dict size $rejects]"
foreach side $sides {
  puts -nonewline $fh [format " %s %.1f %.1f" [dict get {min hold max setup} $side] $worst_before($side) $worst_after($side)]
}
puts $fh ""
close $fh
puts "eco_check: $result, $broken endpoints broken, [dict size $rejects] swapped instances on their paths"

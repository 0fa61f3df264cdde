# ============================================================================
# eco_hold_need.tcl : hold misses of the routed top in one mode and corner
# ============================================================================
# One session of the routed hold ECO (make top-route-hold): it times the
# routed top with extracted wires in one mode and corner and writes
# ECO_NEED_DIR/need_MODE_CORNER.tsv, which eco_hold.tcl reads:
#
#   hold   ENDPOINT SLACK_PS   every endpoint under the hold watch limit
#   path   ENDPOINT PINS       at FF and TT, the input pins along the worst
#                              hold path to it, from its start (space apart)
#   setup  PIN SLACK_PS        at SS, the worst setup slack through each pin
#                              of the FF and TT sessions' path lines, of
#                              both modes (so SS runs after them)
#   delay  BUFx2 DELAY_PS      median delay of the top's BUFx2 hold buffers
#                              on the hold paths under the delay watch limit
#   fork   PIN SLACK_PS       at FF and TT, the worst hold slack through the
#                              other loads of each path pin's net
#   slew   PIN RATIO          every pin over the slew watch share of its
#                              limit, with its slew over the limit (1.23 is
#                              23% over)
#   boundary ENDPOINT 1         an endpoint whose worst hold path in this
#                              session starts or ends at a partition pin
#   wns    hold|setup SLACK_PS TNS_PS
#
# An endpoint is the data pin of a register or macro, or an output port.
# An input pin whose net reaches a port is no path pin, so that the ports
# keep their own buffers.

set source  $::env(ECO_SOURCE)
set spef    $::env(ECO_SPEF)
set mode    $::env(ECO_MODE)
set corner  $::env(ECO_CORNER)
set out     $::env(ECO_NEED_DIR)/need_${mode}_$corner.tsv
# Hold endpoints under this slack are listed, ps (above eco_hold.tcl's
# aim with the boundary margin)
set hold_watch  24.0
# The BUFx2 delay is the median over the hold paths under this slack, ps
set delay_watch 100.0
# Setup slack written for a pin on no constrained setup path, ps
set setup_watch 400.0
# Pins over this share of their slew limit are listed
set slew_watch 0.9
# The delay element of the ECO, the cell of the flow's own hold repair
set delay_cell BUFx2_ASAP7_75t_R

proc fail {text} {
  puts "eco_hold_need: FAIL $text"
  exit 1
}

file delete $out
source $::env(SAROD_ROOT)/flow/top/eco_session.tcl

set lines {}
set delays {}
set forks {}
foreach path [sta::find_timing_paths -path_delay min -group_path_count 10000000 \
                -endpoint_path_count 1 -slack_max $delay_watch] {
  set end [get_full_name [get_property $path endpoint]]
  if {[get_property $path slack] < $hold_watch} {
    lappend lines [format "hold\t%s\t%.2f" $end [get_property $path slack]]
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {[get_property $pin is_port]} continue
      if {[get_property [get_cells -of_objects $pin] ref_name] eq "sarod_port"} {
        lappend lines [format "boundary\t%s\t1" $end]
        break
      }
    }
    if {$corner ne "slow"} {
      set pins {}
      foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [llength [get_ports -quiet -of_objects $net]]} continue
        lappend pins [get_full_name $pin]
      }
      lappend lines [format "path\t%s\t%s" $end [join $pins " "]]
      foreach name $pins { dict set forks $name 1 }
    }
  }
  if {[llength $delays] >= 2000} continue
  # Delay of each BUFx2 on the path, from its input to its output
  set last_pin ""
  set last_time 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {$last_pin ne "" && ![get_property $pin is_port] && ![get_property $last_pin is_port]} {
      set cell [get_cells -of_objects $pin]
      if {[get_full_name $cell] eq [get_full_name [get_cells -of_objects $last_pin]]
          && [get_property $cell ref_name] eq $delay_cell} {
        lappend delays [expr {$time - $last_time}]
      }
    }
    set last_pin $pin
    set last_time $time
  }
}
# The worst hold slack through the other loads of each path pin's net,
# which a chain in front of the pin takes off that net. Read after the path
# loop, since a pin's slack updates the timer under the listed paths.
foreach name [dict keys $forks] {
  set pin [get_pins $name]
  set worst ""
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    if {[get_full_name $load] eq $name} continue
    set slack [get_property $load slack_min]
    if {![string is double -strict $slack] || $slack > 1e6} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst ne ""} { lappend lines [format "fork\t%s\t%.2f" $name $worst] }
}

# Setup slack through each path pin of the FF and TT sessions
if {$corner eq "slow"} {
  set path_pins {}
  foreach path_mode {func shift} {
    foreach path_corner {typical fast} {
      set file $::env(ECO_NEED_DIR)/need_${path_mode}_$path_corner.tsv
      if {![file exists $file]} { fail "no need list $file, which the slow session reads" }
      set fh [open $file]
      while {[gets $fh line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "path"} continue
        foreach pin [lindex $fields 2] { dict set path_pins $pin 1 }
      }
      close $fh
    }
  }
  foreach name [dict keys $path_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { fail "no path pin $name" }
    set slack [get_property $pin slack_max]
    # A pin on no constrained setup path has no slack
    if {![string is double -strict $slack] || $slack > 1e6} { set slack $setup_watch }
    lappend lines [format "setup\t%s\t%.2f" $name $slack]
  }
}
# Pins over the slew watch share of their slew limit, from the timer's own
# report with the design's limit lowered to that share; the ratio of slew
# to limit needs no unit. The pins over the limit itself must be the ones
# that the timer counts.
set slew_count [sta::max_slew_violation_count]
set slew_limit [sta::max_slew_check_limit]
if {![string is double -strict $slew_limit] || $slew_limit <= 0} { fail "no slew limit ($slew_limit)" }
set_max_transition [expr {$slew_watch * $slew_limit}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set slew_pins {}
set over 0
foreach line [split $report \n] {
  if {![string match *VIOLATED* $line]} continue
  if {![regexp {^\s*(\S+)\s+([-0-9.eE]+)\s+([-0-9.eE]+)\s+([-0-9.eE]+)\s+\(VIOLATED\)\s*$} $line -> pin limit slew slack]} {
    fail "cannot read slew line '$line'"
  }
  if {$limit <= 0} { fail "slew limit $limit at $pin" }
  # The report lists a pin once per check type it is run for
  if {[dict exists $slew_pins $pin]} continue
  dict set slew_pins $pin 1
  # A pin with a limit of its own below the lowered one keeps it
  set own [expr {abs($limit - $slew_watch * $slew_limit) < 0.01 ? $slew_limit : $limit}]
  set ratio [expr {$slew / $own}]
  if {$ratio > 1.0} { incr over }
  lappend lines [format "slew\t%s\t%.3f" $pin $ratio]
}
if {$over != $slew_count} {
  fail "$over slew lines over the limit read, the timer counts $slew_count"
}

if {[llength $delays] < 20} {
  fail "only [llength $delays] $delay_cell stages on the hold paths, too few for a delay figure"
}
set delays [lsort -real $delays]
set median [lindex $delays [expr {[llength $delays] / 2}]]
lappend lines [format "delay\t%s\t%.2f" $delay_cell $median]
lappend lines [format "wns\thold\t%.2f\t%.2f" [worst_slack -min] [total_negative_slack -min]]
if {$corner eq "slow"} {
  lappend lines [format "wns\tsetup\t%.2f\t%.2f" [worst_slack -max] [total_negative_slack -max]]
}

set fh [open $out w]
puts $fh [join $lines \n]
close $fh
puts [format "eco_hold_need: %s %s, %d lines, hold wns %.1f ps, %d pins over the slew limit, %s delay %.1f ps over %d stages" \
  $mode $corner [llength $lines] [worst_slack -min] $over $delay_cell $median [llength $delays]]

# ============================================================================
# removal_chains.tcl : buffer chains for asynchronous pins short of removal
# ============================================================================
# repair_timing -hold leaves the removal checks of asynchronous pins alone,
# so each asynchronous register pin below the margin gets a BUFx2 chain
# ahead of it. In shift the reset ports are timed as scan inputs against the
# test clock, and rst_cfg_n into u_rst_cfg missed removal by 10.9 ps at FF
# (run top-route-4). Sourced with the shift SDC and the fast corner loaded
# alone.

# Removal slack of each asynchronous register pin, in ps
proc removal_slacks {} {
  set slacks {}
  foreach pin [all_registers -async_pins] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack]} continue
    dict set slacks [get_full_name $pin] $slack
  }
  if {![dict size $slacks]} {
    error "removal: no timed asynchronous register pin"
  }
  return $slacks
}

# Chains named PREFIX_N_I ahead of every pin below margin ps. Returns the
# number of chains.
proc removal_chains {prefix margin} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  # About one BUFx2 stage at FF
  set step 10.0
  set slacks [removal_slacks]
  set chains 0
  dict for {name slack} $slacks {
    if {$slack >= $margin} continue
    set count [expr {min(8, int(ceil(($margin - $slack) / $step)))}]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "removal: no pin $name in the database"
    }
    set location [[$iterm getInst] getLocation]
    set input [$iterm getNet]
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block $master ${prefix}_${chains}_$index]
      $buffer setLocation [lindex $location 0] [lindex $location 1]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $input
      set input [odb::dbNet_create $block ${prefix}_${chains}_$index]
      [$buffer findITerm Y] connect $input
    }
    $iterm connect $input
    puts [format "removal: %s %.1f ps, %d buffers" $name $slack $count]
    incr chains
  }
  puts "removal: $chains of [dict size $slacks] asynchronous pins below [format %.1f $margin] ps"
  return $chains
}

# Pins still below margin after the chains
proc removal_report {margin} {
  dict for {name slack} [removal_slacks] {
    puts [format "removal: %s %s %.1f ps" [expr {$slack < $margin ? "still" : "now"}] $name $slack]
  }
}

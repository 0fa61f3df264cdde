# ============================================================================
# hold_buffers.tcl : hold buffer area per level, split by cause
# ============================================================================

# The rule is structural, so no timing is run. Hold buffers are the
# instances named hold*, as repair_timing -hold names them, and eco_hold*,
# the delay cells of the partition's hold ECO (flow/port/eco_hold.tcl). The
# top ECO's port buffers and scan gates (eco_port*, eco_scan_gate*) are not
# hold buffers. Standard-cell area counts every standard cell with taps,
# but without fill and decap (class CORE SPACER).

set limits {sarod_port 8.0 sarod_ckpt 10.0 total 10.0}
# Classes in order of precedence, the three causes of the split first
set classes {
  sram-input cross-domain scan-shift
  link-input port-input reset boundary same-clock port-output
}

set designs {port sarod_port top sarod_ckpt}

proc fail {text} {
  puts "hold_buffers: FAIL $text"
  exit 1
}

proc env_or_empty {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}

proc open_block {path} {
  if {$path eq "" || ![file exists $path]} {
    fail "no database at '$path'"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$path holds no block"
  }
  return [$chip getBlock]
}

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

# block, gate (clock gate), register, logic, or physical for cells without
# signal pins, cached by master name. map_partition_pins marks the
# partition's master as partition.
proc master_kind {master} {
  set name [$master getName]
  if {[dict exists $::kinds $name]} {
    return [dict get $::kinds $name]
  }
  set kind physical
  if {[$master isBlock]} {
    set kind block
  } elseif {[$master isCore]} {
    set clocked 0
    set gated 0
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      incr signals
      if {[$mterm getSigType] eq "CLOCK"} {
        set clocked 1
      }
      if {[$mterm getName] eq "GCLK"} {
        set gated 1
      }
    }
    if {$gated} {
      set kind gate
    } elseif {$clocked} {
      set kind register
    } elseif {$signals > 0} {
      set kind logic
    }
  }
  dict set ::kinds $name $kind
  return $kind
}
set kinds {}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Clock roots from a written SDC
# ----------------------------------------------------------------------------

# {name {ports} {instance pins}} for each clock defined on a port or a pin
proc sdc_roots {path} {
  if {![file exists $path]} {
    fail "no SDC at '$path'"
  }
  set file [open $path]
  set text [read $file]
  close $file
  set text [string map [list "\\\n" " "] $text]
  set roots {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*create_(generated_)?clock\s} $line]} continue
    if {![regexp -- {-name\s+\{?([^\s\}]+)\}?} $line -> name]} {
      fail "clock without -name in $path: [string range $line 0 80]"
    }
    set target [lindex [regexp -all -inline {\[get_(?:ports|pins)\s+[^\]]*\]} $line] end]
    if {![regexp {\[get_(ports|pins)\s+\{?([^\]\}]*)\}?\]} $target -> kind objects]} {
      fail "clock $name in $path has no port or pin"
    }
    lappend roots [list $name $kind $objects]
  }
  if {[llength $roots] == 0} {
    fail "no clock is defined in $path"
  }
  return $roots
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Fills tree_of (net id -> tree), family (tree -> root tree), root_port
# (root tree -> clock port), captures (instance name -> trees at its clock
# pins), pin_tree ({instance pin} -> tree, for macro and partition pins)
# and tree_cells (buffers and inverters in the trees)
proc trace_trees {block sdc} {
  set ::tree_of {}
  set ::family {}
  set ::root_port {}
  set ::captures {}
  set ::pin_tree {}
  set ::tree_cells 0

  # Roots: port trees first, inner roots start when a trace reaches them
  set port_roots {}
  set inner_roots {}
  if {$sdc eq ""} {
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [string match *clk* [$bterm getName]]} {
        lappend port_roots [list [$bterm getName] $bterm]
      }
    }
    foreach inst [$block getInsts] {
      if {[string match *u_clkdiv* [$inst getName]] && [master_kind [$inst getMaster]] eq "gate"} {
        dict set inner_roots [$inst getName] cfg_clk
      }
    }
  } else {
    foreach root [sdc_roots $sdc] {
      lassign $root name kind objects
      foreach object $objects {
        if {$kind eq "ports"} {
          set bterm [$block findBTerm $object]
          if {$bterm eq "NULL"} {
            fail "clock $name: no port $object"
          }
          lappend port_roots [list $name $bterm]
        } else {
          set inst [$block findInst [file dirname $object]]
          if {$inst eq "NULL"} {
            fail "clock $name: no instance for pin $object"
          }
          dict set inner_roots [$inst getName] $name
        }
      }
    }
  }
  if {[llength $port_roots] == 0} {
    fail "[$block getName] has no clock port"
  }

  foreach root $port_roots {
    lassign $root name bterm
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    dict set ::family $name $name
    if {![dict exists $::root_port $name]} {
      dict set ::root_port $name [$bterm getName]
    }
    set queue [list [list $net $name]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue item]
      lassign $item net tree
      if {[dict exists $::tree_of [$net getId]]} continue
      dict set ::tree_of [$net getId] $tree
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        set kind [master_kind [$inst getMaster]]
        set next_tree $tree
        if {[dict exists $inner_roots $inst_name]} {
          set next_tree [dict get $inner_roots $inst_name]
          dict set ::family $next_tree [dict get $::family $tree]
        }
        set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
        if {$kind in {block partition}} {
          dict set ::pin_tree [list $inst_name [[$iterm getMTerm] getName]] $tree
        }

        # A clock gate both captures its enable and passes the clock on
        if {$kind in {block partition} || ($kind in {register gate} && $clock_pin)} {
          if {![dict exists $::captures $inst_name] || $tree ni [dict get $::captures $inst_name]} {
            dict lappend ::captures $inst_name $tree
          }
        }
        if {$kind eq "logic" || ($kind eq "gate" && $clock_pin)} {
          if {$kind eq "logic"} {
            incr ::tree_cells
          }
          foreach out [output_nets $inst] {
            lappend queue [list $out $next_tree]
          }
        }
      }
    }
  }
}

proc instance_trees {inst} {
  set name [$inst getName]
  expr {[dict exists $::captures $name] ? [dict get $::captures $name] : {}}
}

# ----------------------------------------------------------------------------
# Partition pins seen from the top
# ----------------------------------------------------------------------------

# Fills partition_pins (master -> pin -> partition clock ports) from the
# traced partition: the trees that launch each output and capture each
# input. Each pin takes its own trees from here, because the instance at
# the top sees every partition clock at every pin, which would count the
# core_clk outputs of a port as crossings from its rx_clk.
proc map_partition_pins {block} {
  set master [$block getName]
  set pins {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [dict exists $::tree_of [$net getId]]} continue
    set trees {}
    if {[$bterm getIoType] eq "OUTPUT"} {
      foreach launch [launches $net] {
        if {[string match reg:* $launch]} {
          lappend trees [string range $launch 4 end]
        }
      }
    } else {
      foreach endpoint [endpoints $net] {
        set inst [lindex $endpoint 1]
        if {$inst ne ""} {
          lappend trees {*}[instance_trees $inst]
        }
      }
    }
    set port_trees {}
    foreach tree [lsort -unique $trees] {
      lappend port_trees [dict get $::root_port [dict get $::family $tree]]
    }
    dict set pins [$bterm getName] [lsort -unique $port_trees]
  }
  dict set ::partition_pins $master $pins
  dict set ::kinds $master partition
}
set partition_pins {}

# Top trees of one partition pin, through the trees at the instance's
# clock pins
proc partition_pin_trees {inst pin} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::partition_pins $master $pin]} {
    return {}
  }
  set trees {}
  foreach clock_pin [dict get $::partition_pins $master $pin] {
    set key [list [$inst getName] $clock_pin]
    if {[dict exists $::pin_tree $key]} {
      lappend trees [dict get $::pin_tree $key]
    }
  }
  return [lsort -unique $trees]
}

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

proc port_group {name} {
  if {[string match rst* $name]} {
    return reset
  }
  if {[regexp {^rx[0-9]*_(flit|type)} $name]} {
    return link
  }
  return data
}

# What launches into the net: reg:TREE for registers and macros, pin:TREE
# for partition outputs and port:GROUP for input ports, memoized by net id
proc launches {net} {
  set id [$net getId]
  if {[dict exists $::launch_memo $id]} {
    return [dict get $::launch_memo $id]
  }
  dict set ::launch_memo $id {}
  if {[dict exists $::tree_of $id]} {
    return {}
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found port:[port_group [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    switch [master_kind [$inst getMaster]] {
      register - gate - block {
        foreach tree [instance_trees $inst] {
          lappend found reg:$tree
        }
      }
      partition {
        foreach tree [partition_pin_trees $inst [[$iterm getMTerm] getName]] {
          lappend found pin:$tree
        }
      }
      logic {
        foreach input [input_nets $inst] {
          lappend found {*}[launches $input]
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::launch_memo $id $found
  return $found
}

# {kind instance pin} for each endpoint in the fanout of the net, where kind
# is sram, shift, data or port
proc endpoints {net} {
  set found {}
  set seen {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]] || [dict exists $::tree_of [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} continue
      set kind [expr {[string match scan_out* [$bterm getName]] ? "shift" : "port"}]
      lappend found [list $kind "" [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      switch [master_kind $master] {
        logic {
          lappend queue {*}[output_nets $inst]
        }
        block - partition {
          if {[string match fakeram* [$master getName]]} {
            lappend found [list sram $inst $pin]
          } elseif {[string match scan_in* $pin]} {
            lappend found [list shift $inst $pin]
          } else {
            lappend found [list data $inst $pin]
          }
        }
        register - gate {
          lappend found [list [expr {$pin eq "SI" ? "shift" : "data"}] $inst $pin]
        }
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Class of one endpoint of a buffer whose input cone holds the launches, or
# unknown. The first rule that fits gives the class.
#   sram-input    an input pin of an SRAM (fakeram*)
#   port-output   an output port other than scan_out
#   cross-domain  a register or partition output of another tree launches,
#                 since all trees are timed together in shift
#   scan-shift    a flop SI pin, a partition scan_in pin or a scan_out port
#   link-input    the link receive ports (rx*_flit, rx*_type) launch
#   port-input    any other input port but a reset launches
#   reset         a reset port (rst*) launches
#   boundary      a partition pin on the path, one tree
#   same-clock    register to register on one tree
proc endpoint_class {endpoint launches} {
  lassign $endpoint kind inst pin
  if {$kind eq "sram"} {
    return sram-input
  }
  if {$kind eq "port"} {
    return port-output
  }
  if {$inst eq ""} {
    return scan-shift
  }
  set partition [expr {[master_kind [$inst getMaster]] eq "partition"}]
  if {$partition} {
    set captured [partition_pin_trees $inst $pin]
  } else {
    set captured [instance_trees $inst]
  }
  if {[llength $captured] == 0} {
    return unknown
  }

  # In shift one test clock drives every tree, and SDFH keeps its hold arc
  # on D, so a path between trees needs hold delay whatever the endpoint pin
  foreach launch $launches {
    if {[regexp {^(reg|pin):(.*)$} $launch -> from tree] && $tree ni $captured} {
      return cross-domain
    }
  }
  if {$kind eq "shift"} {
    return scan-shift
  }

  # Port paths go first because their minimum input delay of 0 leaves no
  # clock-to-output delay to cover the hold time, so they set the delay.
  # A reset port counts last, since resets have no hold check in func.
  foreach {launch class} {port:link link-input port:data port-input port:reset reset} {
    if {$launch in $launches} {
      return $class
    }
  }
  if {$partition || [lsearch -glob $launches pin:*] >= 0} {
    return boundary
  }
  if {[lsearch -glob $launches reg:*] >= 0} {
    return same-clock
  }
  return unknown
}

# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------

# Dict with cells, cell_area, and per class buffers, mixed and area
proc measure {block sdc} {
  set ::launch_memo {}
  trace_trees $block $sdc
  if {$::tree_cells == 0} {
    fail "[$block getName]: the clock trees hold no buffer, so the database is from before clock tree synthesis"
  }

  set dbu [$block getDbUnitsPerMicron]
  set result [dict create cells 0 cell_area 0.0 unknown {}]
  foreach class $::classes {
    dict set result $class [dict create buffers 0 mixed 0 area 0.0]
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] eq "CORE_SPACER"} continue
    set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr result cells
    dict set result cell_area [expr {[dict get $result cell_area] + $inst_area}]
    if {![string match hold* [$inst getName]] && ![string match eco_hold* [$inst getName]]} continue

    set cone {}
    foreach input [input_nets $inst] {
      lappend cone {*}[launches $input]
    }
    set cone [lsort -unique $cone]

    set found {}
    set unknown 0
    foreach out [output_nets $inst] {
      foreach endpoint [endpoints $out] {
        set class [endpoint_class $endpoint $cone]
        if {$class eq "unknown"} {
          set unknown 1
        } elseif {$class ni $found} {
          lappend found $class
        }
      }
    }
    if {$unknown || [llength $found] == 0} {
      dict lappend result unknown [$inst getName]
      continue
    }
    foreach class $::classes {
      if {$class in $found} break
    }
    dict with result $class {
      incr buffers
      set area [expr {$area + $inst_area}]
      if {[llength $found] > 1} {
        incr mixed
      }
    }
  }
  return $result
}

proc total_area {result} {
  set sum 0.0
  foreach class $::classes {
    set sum [expr {$sum + [dict get $result $class area]}]
  }
  return $sum
}

proc print_level {name result limit} {
  set cell_area [dict get $result cell_area]
  puts ""
  puts [format "Hold buffers, %s (%d standard cells, %.2f um2)" $name [dict get $result cells] $cell_area]
  puts [format "  %-14s %8s %7s %11s %8s" class buffers mixed "area um2" share]
  set all_buffers 0
  set all_mixed 0
  foreach class $::classes {
    dict with result $class {
      puts [format "  %-14s %8d %7d %11.2f %7.2f%%" $class $buffers $mixed $area [expr {100.0 * $area / $cell_area}]]
      incr all_buffers $buffers
      incr all_mixed $mixed
    }
  }
  set share [expr {100.0 * [total_area $result] / $cell_area}]
  puts [format "  %-14s %8d %7d %11.2f %7.2f%%   limit %.1f%%" all $all_buffers $all_mixed [total_area $result] $share $limit]
  return $share
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set level [env_or_empty METRICS_LEVEL]
if {![dict exists $designs $level]} {
  fail "METRICS_LEVEL must be port or top, not '$level'"
}
set block [open_block [env_or_empty METRICS_ODB]]
if {[$block getName] ne [dict get $designs $level]} {
  fail "level $level expects [dict get $designs $level], the database holds [$block getName]"
}

set levels {}
if {$level eq "port"} {
  dict set levels sarod_port [measure $block [env_or_empty METRICS_SDC]]
} else {
  set port_block [open_block [env_or_empty METRICS_PORT_ODB]]
  if {[$port_block getName] ne "sarod_port"} {
    fail "METRICS_PORT_ODB holds [$port_block getName], not sarod_port"
  }
  set copies 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sarod_port"} {
      incr copies
    }
  }
  if {$copies == 0} {
    fail "the top holds no sarod_port instance"
  }
  dict set levels sarod_port [measure $port_block [env_or_empty METRICS_PORT_SDC]]
  map_partition_pins $port_block
  dict set levels sarod_ckpt [measure $block [env_or_empty METRICS_SDC]]
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

puts "A buffer whose endpoints fall in several classes is counted once, in the"
puts "first of [join $classes {, }]; mixed counts those buffers."

set misses {}
set figures {}
dict for {name result} $levels {
  set unknown [dict get $result unknown]
  if {[llength $unknown] > 0} {
    puts ""
    puts "$name: [llength $unknown] hold buffers could not be classified, for example:"
    foreach buffer [lrange $unknown 0 9] {
      puts "  $buffer"
    }
    lappend misses "[llength $unknown] unclassified hold buffers in $name"
  }
  set share [print_level $name $result [dict get $limits $name]]
  lappend figures [format "%s %.2f%%" $name $share]
  if {$share >= [dict get $limits $name]} {
    lappend misses [format "%s at %.2f%%, limit %.1f%%" $name $share [dict get $limits $name]]
  }
}

if {$level eq "top"} {
  set port [dict get $levels sarod_port]
  set top  [dict get $levels sarod_ckpt]
  set total [dict create cells 0 cell_area 0.0]
  dict set total cells [expr {[dict get $top cells] + $copies * [dict get $port cells]}]
  dict set total cell_area [expr {[dict get $top cell_area] + $copies * [dict get $port cell_area]}]
  foreach class $classes {
    foreach key {buffers mixed} {
      dict set total $class $key [expr {[dict get $top $class $key] + $copies * [dict get $port $class $key]}]
    }
    dict set total $class area [expr {[dict get $top $class area] + $copies * [dict get $port $class area]}]
  }
  set share [print_level "total, top and ${copies}x sarod_port" $total [dict get $limits total]]
  lappend figures [format "total %.2f%%" $share]
  if {$share >= [dict get $limits total]} {
    lappend misses [format "total at %.2f%%, limit %.1f%%" $share [dict get $limits total]]
  }
}

puts ""
if {[llength $misses] > 0} {
  puts "hold_buffers: FAIL [join $misses {; }]"
  exit 1
}
puts "hold_buffers: PASS [join $figures {, }]"

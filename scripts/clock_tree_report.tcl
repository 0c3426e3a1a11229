# Clock tree insertion and skew report

set report_name clock_tree_report
source [file join [file dirname [info script]] report_common.tcl]
set max_skew 80.0
set max_insertion {clk_core 350.0 clk_cfg 420.0 clk_rx0 350.0 clk_rx1 350.0 clk_rx2 350.0
  clk_rx3 350.0 clk_rx4 350.0 clk_rx5 350.0 clk_rx6 350.0 clk_rx7 350.0}

read_timing

# check the domains
foreach name [dict keys $max_insertion] {
  set clock [sta::find_clock $name]
  if {$clock eq "NULL"} {
    stop clocks "the SDC defines no clock $name"
  }
  if {![$clock is_propagated]} {
    stop clocks "$name is not propagated"
  }
  set root($name) [lindex [$clock sources] 0]
  set root_name($name) [get_full_name $root($name)]
}
set corner [input REPORT_CORNER slow]
puts "$report_name: insertion counts from each clock's port, and a generated clock's from its\
  master's port through the divider"
puts "$report_name: arrivals are late, with the SDC's derates, at each sink's active clock edge,\
  at the $corner corner"

# collect the sinks, register clock pins and macro clock pins
# The register list holds the clock pins of macros with a clock-to-output arc, so pins are
# kept once by name.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [get_cells -quiet [$inst getName]]
  if {[llength $macro] != 1} {
    stop sinks "cannot find macro [$inst getName] in the timing network"
  }
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      dict set sinks [get_full_name $pin] $pin
      incr macro_count
    }
  }
}
puts "$report_name: [expr {[dict size $sinks] - $macro_count}] register clock pins,\
  $macro_count macro clock pins"

# find the dividers
# A register that feeds a generated clock's root is part of that clock's trunk. It is clocked
# ahead of its master's tree, so it counts in neither domain's skew.
set dividers [dict create]
foreach name [dict keys $max_insertion] {
  set clock [sta::find_clock $name]
  if {![$clock is_generated]} {
    continue
  }
  set found 0
  foreach pin [get_fanin -to [$clock sources] -startpoints_only -flat] {
    set pin_name [get_full_name $pin]
    if {[dict exists $sinks $pin_name]} {
      dict set dividers $pin_name $name
      incr found
      puts "$report_name: $pin_name is in the trunk of $name"
    }
  }
  result $name.divider [expr {$found > 0}] \
    "$found register clock pins in the fan-in of its root $root_name($name)"
}

# Return the edge on which a sink pin acts, from its clock-to-output or check arcs.
proc active_edge {pin} {
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" setup hold}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# Return how many buffers and inverters inserted after synthesis lie on a clock path between
# the clock's root and the sink.
# The design's own clock cells (multiplexers, the divider's buffer, gates) come from the netlist,
# so only cells of a later source type count as a built tree.
proc tree_buffers {path root} {
  set count 0
  foreach pin [$path pins] {
    if {$pin eq $root} {
      break
    }
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$pin instance]
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
      continue
    }
    if {[[sta::sta_to_db_inst $inst] getSourceType] ne "NETLIST"} {
      incr count
    }
  }
  return $count
}

# find the late arrival and tree depth at every sink
set unclocked {}
foreach pin [dict values $sinks] {
  set edge [active_edge $pin]
  if {$edge eq ""} {
    stop sinks "[get_full_name $pin] has no clock-to-output or check arc"
  }
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $edge max]
  set reached 0
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark]} {
      continue
    }
    if {![info exists root($name)]} {
      stop sinks "[get_full_name $pin] is reached by $name, which is not one of the domains"
    }
    set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set insertion [expr {[$path arrival] - [[sta::find_clock $name] time $clock_edge]}]
    set key $name,[get_full_name $pin]
    if {![info exists arrival($key)] || $insertion > $arrival($key)} {
      set arrival($key) $insertion
      set depth($key) [tree_buffers $path $root($name)]
    }
    incr reached
  }
  $paths finish
  if {!$reached} {
    lappend unclocked [get_full_name $pin]
  }
}
result sinks.clocked [expr {[llength $unclocked] == 0}] \
  "[llength $unclocked] sinks reached by no clock [lrange $unclocked 0 2]"

# write every sink when asked
set sink_file [input REPORT_SINKS ""]
if {$sink_file ne ""} {
  set stream [open $sink_file w]
  puts $stream "# Clock sink insertion at the [input REPORT_CORNER slow] corner, written by\
    scripts/clock_tree_report.tcl"
  puts $stream "domain\tsink\tinsertion_ps\ttree_buffers"
  foreach key [lsort [array names arrival]] {
    lassign [split $key ,] name
    set pin [string range $key [string length $name,] end]
    puts $stream "$name\t$pin\t[ps $arrival($key)]\t$depth($key)"
  }
  close $stream
  puts "$report_name: every sink written to $sink_file"
}

# judge the insertion, skew and tree of each domain
set table {}
dict for {name insertion_limit} $max_insertion {
  set keys {}
  foreach key [array names arrival $name,*] {
    if {![dict exists $dividers [string range $key [string length $name,] end]]} {
      lappend keys $key
    }
  }
  if {![llength $keys]} {
    result $name.sinks 0 "no register or macro clock pin"
    lappend table [list $name 0 0 0 0 0 $insertion_limit FAIL]
    continue
  }
  set latest_key [lindex $keys 0]
  set earliest_key $latest_key
  set flat 0
  set deepest 0
  foreach key $keys {
    if {$arrival($key) > $arrival($latest_key)} {
      set latest_key $key
    }
    if {$arrival($key) < $arrival($earliest_key)} {
      set earliest_key $key
    }
    if {$depth($key) == 0} {
      incr flat
    }
    set deepest [expr {max($deepest, $depth($key))}]
  }
  set latest [expr {$arrival($latest_key) * 1e12}]
  set earliest [expr {$arrival($earliest_key) * 1e12}]
  set skew [expr {$latest - $earliest}]
  set latest_pin [string range $latest_key [string length $name,] end]
  set earliest_pin [string range $earliest_key [string length $name,] end]
  set leaves($name) [list $earliest $earliest_pin $latest $latest_pin [llength $keys] $deepest]
  result $name.tree [expr {$flat == 0}] \
    "$flat of [llength $keys] sinks with no tree buffer below $root_name($name),\
    up to $deepest tree buffers deep"
  result $name.insertion [expr {$latest <= $insertion_limit}] \
    "[format %.1f $latest] ps at $latest_pin, at most [format %.0f $insertion_limit]"
  result $name.skew [expr {$skew <= $max_skew}] \
    "[format %.1f $skew] ps, earliest [format %.1f $earliest] ps at $earliest_pin,\
    at most [format %.0f $max_skew]"
  set met [expr {$flat == 0 && $latest <= $insertion_limit && $skew <= $max_skew}]
  lappend table [list $name [llength $keys] $deepest $earliest $latest $skew $insertion_limit \
    [expr {$met ? "pass" : "FAIL"}]]
}

# report each divider's share of the insertion
# The divider's master and the generated clock are timed together, so the leaves of both must
# also lie within the skew target of each other.
set pairs {}
dict for {pin_name name} $dividers {
  set at_root [clock_arrivals $root($name) rise]
  if {![dict exists $at_root [list $name rise]]} {
    stop $name.root "no $name arrival at its root $root_name($name)"
  }
  set root_arrival [expr {[dict get $at_root [list $name rise]] * 1e12}]
  foreach key [array names arrival *,$pin_name] {
    set master [lindex [split $key ,] 0]
    set divider_arrival [expr {$arrival($key) * 1e12}]
    puts [format "INFO %s.divider: %.1f ps at %s on %s, %.1f ps at the %s root %s, so the\
      divider stage takes %.1f ps" $name $divider_arrival $pin_name $master $root_arrival $name \
      $root_name($name) [expr {$root_arrival - $divider_arrival}]]
    if {$master ne $name && [lsearch -exact $pairs [list $master $name]] < 0} {
      lappend pairs [list $master $name]
    }
  }
}

# judge the skew between the leaves of each master and its generated clock
foreach pair $pairs {
  lassign $pair master name
  if {![info exists leaves($master)] || ![info exists leaves($name)]} {
    result $master+$name.skew 0 "one of the two domains has no leaves"
    lappend table [list $master+$name 0 0 0 0 0 "" FAIL]
    continue
  }
  lassign $leaves($master) master_early master_early_pin master_late master_late_pin master_count \
    master_depth
  lassign $leaves($name) early early_pin late late_pin count generated_depth
  if {$late - $master_early >= $master_late - $early} {
    set skew [expr {$late - $master_early}]
    set detail "[format %.1f $late] ps at $late_pin against [format %.1f $master_early] ps at\
      $master_early_pin"
  } else {
    set skew [expr {$master_late - $early}]
    set detail "[format %.1f $master_late] ps at $master_late_pin against [format %.1f $early] ps\
      at $early_pin"
  }
  result $master+$name.skew [expr {$skew <= $max_skew}] \
    "[format %.1f $skew] ps between the leaves of the two domains, $detail, at most\
    [format %.0f $max_skew]"
  lappend table [list $master+$name [expr {$master_count + $count}] \
    [expr {max($master_depth, $generated_depth)}] [expr {min($master_early, $early)}] \
    [expr {max($master_late, $late)}] $skew "" [expr {$skew <= $max_skew ? "pass" : "FAIL"}]]
}

# print the domain table
# A pair's skew is the largest difference between a leaf of one domain and a leaf of the other.
puts ""
puts [format "%-16s %6s %6s %9s %9s %8s %10s %11s  %s" domain sinks levels min_ps max_ps skew_ps \
  ins_limit skew_limit verdict]
foreach row $table {
  lassign $row name count levels earliest latest skew limit verdict
  set limit [expr {$limit eq "" ? "-" : [format %.0f $limit]}]
  puts [format "%-16s %6d %6d %9.1f %9.1f %8.1f %10s %11.0f  %s" $name $count $levels $earliest \
    $latest $skew $limit $max_skew $verdict]
}
puts ""

finish

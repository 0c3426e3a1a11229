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
puts "$report_name: insertion counts from each clock's port; clk_cfg counts from the clk_core port,\
  through the divider, as a generated clock with propagated source latency"
puts "$report_name: arrivals are late, with the SDC's derates, at each sink's active clock edge"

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
  set keys [array names arrival $name,*]
  if {![llength $keys]} {
    result $name.sinks 0 "no register or macro clock pin"
    lappend table [list $name 0 0 0 0 0 0 FAIL]
    continue
  }
  set latest_key [lindex $keys 0]
  set earliest_key $latest_key
  set flat 0
  set macros 0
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
  result $name.tree [expr {$flat == 0}] \
    "$flat of [llength $keys] sinks with no tree buffer below $root_name($name),\
    up to $deepest tree buffers deep"
  result $name.insertion [expr {$latest <= $insertion_limit}] \
    "[format %.1f $latest] ps at $latest_pin, at most [format %.0f $insertion_limit]"
  result $name.skew [expr {$skew <= $max_skew}] \
    "[format %.1f $skew] ps, earliest [format %.1f $earliest] ps at $earliest_pin,\
    at most [format %.0f $max_skew]"
  if {[[sta::find_clock $name] is_generated]} {
    set at_root [clock_arrivals $root($name) rise]
    if {![dict exists $at_root [list $name rise]]} {
      stop $name.root "no $name arrival at its root $root_name($name)"
    }
    puts "INFO $name.root: [ps [dict get $at_root [list $name rise]]] ps at $root_name($name),\
      the part of its insertion above its own tree"
  }
  set met [expr {$flat == 0 && $latest <= $insertion_limit && $skew <= $max_skew}]
  lappend table [list $name [llength $keys] $deepest $earliest $latest $skew $insertion_limit \
    [expr {$met ? "pass" : "FAIL"}]]
}

# print the domain table
puts ""
puts [format "%-9s %6s %6s %9s %9s %8s %9s  %s" domain sinks levels min_ps max_ps skew_ps limit_ps \
  verdict]
foreach row $table {
  lassign $row name count levels earliest latest skew limit verdict
  puts [format "%-9s %6d %6d %9.1f %9.1f %8.1f %9.0f  %s" $name $count $levels $earliest $latest \
    $skew $limit $verdict]
}
puts ""

finish

# Toulonet-PUD scan enable tree

# Return the buffer behind the scan_en port.
proc scan_enable_port_buffer {} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no scan_en port net"
  }
  set loads [lmap iterm [[$port getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "scan_en must feed exactly one port buffer, found [llength $loads] loads"
  }
  return $buffer
}

# Return the buffers below a net and the pins that they end on.
# Only the SE pins of scan flops and clock gates may end the tree, and no cell on it may invert.
proc scan_enable_fanout {net} {
  set buffers {}
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB)} $master_name]} {
        lappend buffers $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^(SDFH|ICG)} $master_name] && $pin_name eq "SE"} {
        lappend loads $iterm
      } else {
        error "scan enable reaches $master_name [$inst getName]/$pin_name"
      }
    }
  }
  return [list $buffers $loads]
}

# Return the chain of every scan flop, traced from the scan_in ports.
# A link may pass through buffers, such as hold buffers, so the trace follows them.
proc scan_chain_of_flops {} {
  set block [ord::get_db_block]
  set chain_of [dict create]
  for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
    set net [$port getNet]
    while {$net ne "NULL"} {
      set next {}
      set pending [list $net]
      while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master_name [[$inst getMaster] getName]
          if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend next $inst
          } elseif {[regexp {^(BUF|HB)} $master_name]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
              lappend pending $output
            }
          }
        }
      }
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        error "chain $chain forks into [llength $next] scan inputs at [$net getName]"
      }
      set flop [lindex $next 0]
      if {[dict exists $chain_of [$flop getName]]} {
        error "chain $chain reaches [$flop getName] of chain [dict get $chain_of [$flop getName]]"
      }
      dict set chain_of [$flop getName] $chain
      set net [[$flop findITerm QN] getNet]
    }
  }
  if {$chain == 0} {
    error "no scan_in ports"
  }
  return $chain_of
}

# Return the chain of the first scan flop that a clock gate clocks.
proc scan_chain_of_gate {gate chain_of} {
  set pending [list [[$gate findITerm GCLK] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [$net getId] in $seen} {
      continue
    }
    lappend seen [$net getId]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $chain_of [$inst getName]]} {
        return [dict get $chain_of [$inst getName]]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  error "clock gate [$gate getName] clocks no scan flop on a chain"
}

# Part located nodes ({object x y}) in halves at the median of the longer side, until each group
# has at most max_count nodes and spans at most max_span (half perimeter, database units).
proc part_scan_enable_nodes {nodes max_count max_span} {
  set done {}
  set pending [list $nodes]
  while {[llength $pending]} {
    set group [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set xs [lsort -integer [lmap node $group {lindex $node 1}]]
    set ys [lsort -integer [lmap node $group {lindex $node 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $group] < 2 || ([llength $group] <= $max_count && $width + $height <= $max_span)} {
      lappend done $group
      continue
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $group]
    set half [expr {[llength $sorted] / 2}]
    lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $done
}

# Add a placed buffer that drives the given input pins, and return it as a located node.
proc add_scan_enable_buffer {name master_name loads x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  # Centre the cell on the point, inside the core.
  set core [$block getCoreArea]
  set width [$master getWidth]
  set height [$master getHeight]
  set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] {*}[$buffer getLocation]]
}

# Buffer each group of nodes at its centre and return the new buffers as nodes.
proc buffer_scan_enable_groups {groups prefix master_name} {
  set nodes {}
  set index 0
  foreach group $groups {
    set count [llength $group]
    set x [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / double($count)}]
    set y [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 2}]] / double($count)}]
    set loads [lmap node $group {lindex $node 0}]
    lappend nodes [add_scan_enable_buffer ${prefix}_$index $master_name $loads $x $y]
    incr index
  }
  return $nodes
}

# Join nodes level by level, in groups of at most max_count within max_span, until at most
# target are left.
# Where no group of a level holds two nodes, because every pair is further apart than the span,
# the level is parted by count alone and the long links get repeaters later.
proc join_scan_enable_nodes {nodes prefix master_name max_count max_span target} {
  set level 0
  while {[llength $nodes] > $target} {
    set groups [part_scan_enable_nodes $nodes $max_count $max_span]
    if {[llength $groups] == [llength $nodes]} {
      set groups [part_scan_enable_nodes $nodes $max_count Inf]
    }
    set nodes [buffer_scan_enable_groups $groups ${prefix}_$level $master_name]
    incr level
  }
  return $nodes
}

# Drive nodes from a net, with repeaters every max_length (database units) on a link that is
# longer, along the vertical leg first and then the horizontal one.
proc drive_scan_enable_nodes {net x0 y0 nodes prefix master_name max_length} {
  set index 0
  foreach node $nodes {
    lassign $node load x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {int(ceil($length / double($max_length)))}]
    set driver_net $net
    for {set step [expr {$steps - 1}]} {$step > 0} {incr step -1} {
      set distance [expr {$length * $step / double($steps)}]
      set rise [expr {min($distance, abs($y1 - $y0))}]
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($distance - $rise)}]
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $rise}]
      # The repeater nearest the load goes in first, so it takes the load.
      lassign [add_scan_enable_buffer ${prefix}_${index}_$step $master_name [list $load] $x $y] load
    }
    $load connect $driver_net
    incr index
  }
}

# Rebuild the scan enable distribution below its port buffer, and return its buffer count.
# The port buffer stays, and every buffer behind it is removed, whether placement repair or an
# earlier run of this procedure put it there. Each cluster of SE pins of one chain gets a buffer,
# and trunk buffers join the clusters of a chain and then the chains. Every net of the tree is
# marked dont_touch, so that later repair neither buffers nor removes it.
#
# The sizes hold every SE pin to 200 ps under placement parasitics at SS and FF, which leaves 120
# ps of the 320 ps Liberty limit for routing. On the long nets that placement repair builds,
# routing makes FF the worse corner, because the wire sets most of the slew and an SE pin takes
# 1.20 fF at FF against 1.05 at SS. A cluster of 30 SE pins within 40 um carries about 36 fF of
# pins and 25 fF of wire. BUFx8 (LVT, SS) rises in 77 ps into 46 fF and 146 ps into 92 fF, and
# BUFx4 in twice that. Trunk and repeater nets carry up to eight inputs of 1 to 1.4 fF, with up
# to 80 um of wire to each. BUFx12 (LVT, SS) rises in 56 ps into 46 fF and 104 ps into 92 fF.
proc build_scan_enable_tree {} {
  global vt_order
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set vt [lindex $vt_order 0]
  set leaf_cell BUFx8_ASAP7_75t_$vt
  set trunk_cell BUFx12_ASAP7_75t_$vt
  set leaf_count 30
  set leaf_span [expr {40 * $dbu}]
  set trunk_count 8
  set trunk_span [expr {80 * $dbu}]

  # remove the buffers behind the port buffer
  set port_buffer [scan_enable_port_buffer]
  set root [[$port_buffer findITerm Y] getNet]
  lassign [scan_enable_fanout $root] old_buffers loads
  set old_nets [lmap buffer $old_buffers {[$buffer findITerm Y] getNet}]
  foreach net [concat [list $root] $old_nets] {
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
  foreach load $loads {
    $load disconnect
  }
  foreach buffer $old_buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net $old_nets {
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  puts "scan_enable_tree: [llength $old_buffers] buffers removed behind [$port_buffer getName],\
    [llength $loads] SE pins"

  # group the SE pins by chain
  set chain_of [scan_chain_of_flops]
  set groups [dict create]
  foreach load $loads {
    set inst [$load getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set chain [scan_chain_of_gate $inst $chain_of]
    } elseif {[dict exists $chain_of [$inst getName]]} {
      set chain [dict get $chain_of [$inst getName]]
    } else {
      error "scan flop [$inst getName] is on no chain"
    }
    lassign [$load getAvgXY] found x y
    dict lappend groups $chain [list $load $x $y]
  }

  # cluster each chain and join its clusters
  set chain_roots {}
  foreach chain [lsort -integer [dict keys $groups]] {
    set pins [dict get $groups $chain]
    set clusters [part_scan_enable_nodes $pins $leaf_count $leaf_span]
    set nodes [buffer_scan_enable_groups $clusters scan_enable_chain${chain}_leaf $leaf_cell]
    lappend chain_roots {*}[join_scan_enable_nodes $nodes scan_enable_chain${chain}_trunk \
      $trunk_cell $trunk_count $trunk_span 1]
    set sizes [lmap cluster $clusters {llength $cluster}]
    puts "scan_enable_tree: chain $chain, [llength $pins] SE pins in [llength $clusters] clusters\
      of [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes]"
  }

  # join the chains and drive them from the port buffer
  set nodes [join_scan_enable_nodes $chain_roots scan_enable_top $trunk_cell $trunk_count \
    $trunk_span $trunk_count]
  lassign [$port_buffer getLocation] x y
  drive_scan_enable_nodes $root $x $y $nodes scan_enable_repeater $trunk_cell $trunk_span

  # check that the new tree reaches the SE pin of every scan flop and clock gate
  set enables 0
  foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
      incr enables
    }
  }
  lassign [scan_enable_fanout $root] buffers reached
  if {[llength $reached] != $enables} {
    error "the scan enable tree reaches [llength $reached] of $enables SE pins"
  }
  puts "scan_enable_tree: [llength $buffers] buffers reach [llength $reached] SE pins"

  # keep later repair off the tree
  $root setDoNotTouch 1
  foreach buffer $buffers {
    [[$buffer findITerm Y] getNet] setDoNotTouch 1
  }
  return [llength $buffers]
}

# Report the slew at every SE pin at the loaded corner, and the pins over a bound (ps).
proc report_scan_enable_slew {bound} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH* || ref_name =~ ICG*"] \
    -filter "name == SE"]
  set worst 0
  set worst_pin {}
  set over 0
  foreach pin $pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $bound} {
      incr over
    }
  }
  puts [format "scan_enable_tree: %d SE pins, worst slew %.1f ps at %s, %d over %g ps" \
    [llength $pins] $worst $worst_pin $over $bound]
  return $worst
}

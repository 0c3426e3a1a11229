# Toulonet-PUD leaf balancing of the core and cfg trees
#
# The tree builder ends its leaves at different delays, and a gated register sees the gate as one
# stage more than a free one (r10 at SS: clk_core leaves from 230.0 to 331.6 ps, clk_cfg leaves
# up to 338.3 ps, against 80 ps of skew). The leaves of both domains, which are timed together,
# are brought into one window below the latest leaf: a leaf driver whose registers all arrive
# early gets a delay buffer ahead of its clock input, so that the latest arrival, and with it the
# insertion, does not grow. Arrivals are read at the slow corner on placement parasitics, with
# propagated clocks, in the session that built the trees.

# Return the late rising arrival of a pin for one of the named clocks, from the clock's edge, in
# seconds, or an empty string if none of them reaches it.
proc balance_arrival {pin clock_names} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      continue
    }
    if {$clock ni $clock_names} {
      continue
    }
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Return the database name of a terminal, instance/pin, which get_pins also takes.
proc balance_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Return a dict of sink terminal name to late arrival over the register and macro clock pins of
# the named clocks. The excluded terminals (the divider, part of clk_cfg's trunk) are left out.
proc balance_sinks {clock_names excluded} {
  set sinks [dict create]
  set pins [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins [balance_name $iterm]]
      }
    }
  }
  foreach pin $pins {
    set name [balance_name [sta::sta_to_db_pin $pin]]
    if {$name in $excluded} {
      continue
    }
    set arrival [balance_arrival $pin $clock_names]
    if {$arrival ne ""} {
      dict set sinks $name $arrival
    }
  }
  return $sinks
}

# Return the clock input and output terminals of a tree cell, or an empty list for a sink.
proc balance_clock_pins {inst} {
  set master_name [[$inst getMaster] getName]
  if {[string match BUF* $master_name]} {
    return [list [$inst findITerm A] [$inst findITerm Y]]
  }
  if {[string match ICG* $master_name]} {
    return [list [$inst findITerm CLK] [$inst findITerm GCLK]]
  }
  return {}
}

# Return the sink pin names below a tree cell's output, through buffers and gates.
proc balance_subtree {inst sinks} {
  set found {}
  set pending [list $inst]
  while {[llength $pending]} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [[lindex [balance_clock_pins $cell] 1] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set name [balance_name $iterm]
      if {[dict exists $sinks $name]} {
        lappend found $name
      } elseif {[llength [balance_clock_pins $load]]} {
        lappend pending $load
      }
    }
  }
  return $found
}

# Return the leaf drivers: the tree cells whose output net reaches a sink directly. A gate copy
# on a leaf net is a leaf driver of its own.
proc balance_leaf_drivers {sinks} {
  set drivers [dict create]
  foreach name [dict keys $sinks] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    if {[llength [balance_clock_pins $cell]]} {
      dict set drivers [$cell getName] $cell
    }
  }
  return [dict values $drivers]
}

# Return the sink pin names on a tree cell's own output net.
proc balance_direct {inst sinks} {
  set found {}
  set net [[lindex [balance_clock_pins $inst] 1] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set name [balance_name $iterm]
      if {[dict exists $sinks $name]} {
        lappend found $name
      }
    }
  }
  return $found
}

# Return the slowest pad cell of a list whose delay fits the room.
proc balance_pad {pads delays room} {
  foreach master $pads {
    if {[dict get $delays $master] <= $room} {
      return $master
    }
  }
  return ""
}

# Print an early leaf driver that no pad fits.
proc balance_left {driver low high count direct} {
  puts [format "clock balance: left %s (%s), %d sinks from %.1f to %.1f ps, %d on its own net" \
    [$driver getName] [[$driver getMaster] getName] $count [expr {$low * 1e12}] \
    [expr {$high * 1e12}] $direct]
}

# Bring the leaves of the named clocks into a window of `window` seconds below the latest sink
# of the first timing, which no pad may pass.
# Each round times the trees and pads every early leaf once:
# - a leaf driver whose whole subtree is early gets a small delay buffer ahead of its clock input,
#   of the slowest flavour whose delay fits the room under the latest sink;
# - where a gate copy on the leaf net keeps the subtree late, the free registers of the leaf get
#   a buffer of their own, the stage that the gate gives its registers.
# A pad's delay is first taken high and then measured: each round reads how far every pad of
# the round before moved its leaf, and takes the median shift of each pad cell. Pads that took
# their leaf past the latest sink are counted. A driver far below the window gets up to three
# pads of the slowest cell in one round.
proc balance_leaves {clock_names excluded window rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # pad cells slowest first, with their delays at SS: into one clock input, and into a leaf
  set input_pads {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL}
  set leaf_pads {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL}
  set delay [dict create BUFx2_ASAP7_75t_L 50e-12 BUFx2_ASAP7_75t_R 38e-12 \
    BUFx2_ASAP7_75t_SL 28e-12 BUFx12f_ASAP7_75t_L 45e-12 BUFx12f_ASAP7_75t_SL 32e-12]
  set guard 3e-12
  set added 0
  set latest ""
  # pads of the last round: {pad master sinks low_before}
  set last_pads {}
  for {set round 1} {$round <= $rounds + 1} {incr round} {
    estimate_parasitics -placement
    sta::find_timing
    set sinks [balance_sinks $clock_names $excluded]
    if {![dict size $sinks]} {
      error "clock balance: no sink of $clock_names"
    }
    set arrivals [dict values $sinks]
    set now_latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    if {$latest eq ""} {
      set latest $now_latest
    }
    puts [format "clock balance: round %d, %d sinks from %.1f to %.1f ps, spread %.1f ps" $round \
      [dict size $sinks] [expr {$earliest * 1e12}] [expr {$now_latest * 1e12}] \
      [expr {($now_latest - $earliest) * 1e12}]]

    # measure the last round's pads, and slow pads that overshot
    set shifts [dict create]
    set swapped 0
    foreach entry $last_pads {
      lassign $entry pad master below low_before
      set times [lmap name $below {dict get $sinks $name}]
      dict lappend shifts $master [expr {[tcl::mathfunc::min {*}$times] - $low_before}]
      if {[tcl::mathfunc::max {*}$times] > $latest + $guard} {
        incr swapped
      }
    }
    dict for {master moves} $shifts {
      set moves [lsort -real $moves]
      set median [lindex $moves [expr {[llength $moves] / 2}]]
      puts [format "clock balance: %s moves its leaf by %.1f ps (median of %d), up to %.1f ps" \
        $master [expr {$median * 1e12}] [llength $moves] [expr {[lindex $moves end] * 1e12}]]
      dict set delay $master [expr {$median + $guard}]
    }
    if {$swapped} {
      puts "clock balance: $swapped pads took their leaves past the latest sink"
    }
    if {$round > $rounds} {
      break
    }

    set floor [expr {$latest - $window}]
    set aim [expr {$latest - $window / 2.0}]
    set visited [dict create]
    set last_pads {}
    set padded 0
    set grouped 0
    set left 0
    set drivers {}
    foreach driver [balance_leaf_drivers $sinks] {
      set below [balance_subtree $driver $sinks]
      lappend drivers [list $driver [llength $below] $below]
    }
    foreach entry [lsort -integer -decreasing -index 1 $drivers] {
      lassign $entry driver count below
      if {!$count || [dict exists $visited [lindex $below 0]]} {
        continue
      }
      set times [lmap name $below {dict get $sinks $name}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      if {$low >= $floor} {
        continue
      }
      lassign [$driver getLocation] x y
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      set room [expr {min($latest - $guard - $high, $aim - $low)}]
      set chosen [balance_pad $input_pads $delay $room]
      if {$chosen ne ""} {
        set input [lindex [balance_clock_pins $driver] 0]
        set load_pins [get_pins [balance_name $input]]
        set pinned $below
        set pinned_low $low
        set stack [expr {min(3, max(1, int($room / [dict get $delay $chosen])))}]
        incr padded
      } else {
        set direct [balance_direct $driver $sinks]
        if {![llength $direct] || [llength $direct] == $count} {
          balance_left $driver $low $high $count [llength $direct]
          incr left
          continue
        }
        set direct_times [lmap name $direct {dict get $sinks $name}]
        set direct_low [tcl::mathfunc::min {*}$direct_times]
        set direct_high [tcl::mathfunc::max {*}$direct_times]
        if {$direct_low >= $floor} {
          balance_left $driver $low $high $count [llength $direct]
          incr left
          continue
        }
        set room [expr {min($latest - $guard - $direct_high, $aim - $direct_low)}]
        set chosen [balance_pad $leaf_pads $delay $room]
        if {$chosen eq ""} {
          balance_left $driver $low $high $count [llength $direct]
          incr left
          continue
        }
        # one name at a time: a list of names loses its escaped brackets on the way
        set load_pins [lmap name $direct {get_pins $name}]
        set pinned $direct
        set pinned_low $direct_low
        set stack 1
        incr grouped
      }
      foreach name $pinned {
        dict set visited $name 1
      }
      for {set index 0} {$index < $stack} {incr index} {
        set name "clock_balance_[incr added]"
        set pad [insert_buffer -buffer_cell $chosen -load_pins $load_pins -location $location \
          -buffer_name $name -net_name ${name}_net]
        set load_pins [get_pins [get_full_name $pad]/A]
      }
      if {$stack == 1} {
        lappend last_pads [list [get_full_name $pad] $chosen $pinned $pinned_low]
      }
    }
    puts "clock balance: round $round, $padded leaf drivers padded, $grouped leaves' free registers\
      buffered, $left early leaves left as they are"
    if {!$padded && !$grouped} {
      break
    }
  }
  puts "clock balance: $added buffers added"
  return $added
}

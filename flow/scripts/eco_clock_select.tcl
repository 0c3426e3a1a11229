# Toulonet-PUD clock trim of the timing ECO: the choice of pads
#
# The tree stage pads early leaves (flow/scripts/clock_balance.tcl) on placement parasitics. After
# routing, some padded leaves come out late instead: in r12 every clk_core sink over 340 ps at
# SS lay below one level-3 tree buffer, whose level-5 and level-6 buffers stand at the east edge
# of their octant while most of their leaves lie 25 to 40 um west, so that the routed trunk wires
# took 20 to 25 ps each. r12 signed off at 359.9 ps of clk_core insertion (at most 350), behind
# two pads of about 21 ps each, and at 86.4 ps between the leaves of clk_core and clk_cfg at FF
# (at most 80) on the same registers.
#
# This session chooses pads to take off the late leaves, on the extracted wires of the routed
# database at SS: the latest sink first, the pad nearest to it on its clock path, as long as no
# sink below the pad ends earlier than the floor. It writes the pads with their expected shifts;
# flow/scripts/eco_clock_hold.tcl then finds the hold misses at FF with them gone, and
# flow/scripts/eco_clock.tcl removes them and routes the changed nets.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
read_db $flow_dir/5_2_detail_route.odb
set block [ord::get_db_block]

# targets at SS on this stage's extraction, in seconds
# On r12's routed database this extraction read the latest clk_core sink at 359.9 ps, as sign-off
# did, so the targets are taken as sign-off's.
# aim: no sink of clk_core or clk_cfg later than this
set trim_aim 338e-12
# floor: no sink below a removed pad earlier than this, about the earliest core and cfg leaves
# of r12 (281.5 ps), so that neither domain's skew nor the skew between them grows
set trim_floor 280e-12
# The pad's shift is taken as the arrival at its loads less the arrival at its input, less the
# wire that its loads then hang on, which is taken as this share of the shift.
set trim_keep 0.1

# time the slow corner alone on the extracted wires, as sign-off does
set ::clock_tree_built 1
read_timing_setup {slow}
set_propagated_clock [all_clocks]
read_spef $flow_dir/5_2_eco_clock_input.spef
sta::find_timing

# The divider's clock pin is part of clk_cfg's trunk and counts in neither domain's leaves.
set all_sinks [balance_sinks {clk_core clk_cfg} {}]
set divider_pins {}
foreach pin [get_fanin -to [[sta::find_clock clk_cfg] sources] -startpoints_only -flat] {
  set name [balance_name [sta::sta_to_db_pin $pin]]
  if {[dict exists $all_sinks $name]} {
    lappend divider_pins $name
  }
}
if {[llength $divider_pins] != 1} {
  error "expected one register clock pin in the fan-in of clk_cfg, found: $divider_pins"
}
set sinks [dict remove $all_sinks {*}$divider_pins]
set arrivals [dict values $sinks]
puts [format "clock trim: %d sinks from %.1f to %.1f ps before" [dict size $sinks] \
  [expr {[tcl::mathfunc::min {*}$arrivals] * 1e12}] \
  [expr {[tcl::mathfunc::max {*}$arrivals] * 1e12}]]

# Return the pads on a sink's clock path, nearest to the sink first.
proc trim_path_pads {sink_name} {
  set pads {}
  set iterm [sta::sta_to_db_pin [get_pins $sink_name]]
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set pins [balance_clock_pins $cell]
    if {![llength $pins]} {
      break
    }
    if {[string match clock_balance_* [$cell getName]]} {
      lappend pads $cell
    }
    set net [[lindex $pins 0] getNet]
  }
  return $pads
}

# Return a pad's shift: the latest arrival at its output net's loads less its input's arrival.
proc trim_pad_shift {pad} {
  lassign [balance_clock_pins $pad] input output
  set before [balance_arrival [get_pins [balance_name $input]] {clk_core clk_cfg}]
  set after ""
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set time [balance_arrival [get_pins [balance_name $iterm]] {clk_core clk_cfg}]
    if {$time ne "" && ($after eq "" || $time > $after)} {
      set after $time
    }
  }
  return [expr {$after - $before}]
}

# choose the pads, latest sink first
set removed [dict create]
set shifts [dict create]
set left 0
set times $sinks
while {1} {
  set late {}
  dict for {name time} $times {
    if {$time > $trim_aim} {
      lappend late [list $name $time]
    }
  }
  set chosen ""
  foreach entry [lsort -real -decreasing -index 1 $late] {
    lassign $entry name time
    foreach pad [trim_path_pads $name] {
      if {[dict exists $removed [$pad getName]]} {
        continue
      }
      set shift [expr {[trim_pad_shift $pad] * (1.0 - $trim_keep)}]
      set below [balance_subtree $pad $times]
      set low [tcl::mathfunc::min {*}[lmap sink $below {dict get $times $sink}]]
      if {$low - $shift >= $trim_floor} {
        set chosen [list $pad $shift $below]
        break
      }
    }
    if {$chosen ne ""} {
      break
    }
  }
  if {$chosen eq ""} {
    break
  }
  lassign $chosen pad shift below
  dict set removed [$pad getName] $pad
  dict set shifts [$pad getName] $shift
  foreach sink $below {
    dict set times $sink [expr {[dict get $times $sink] - $shift}]
  }
  puts [format "clock trim: %s (%s) off %d sinks, about %.1f ps earlier" [$pad getName] \
    [[$pad getMaster] getName] [llength $below] [expr {$shift * 1e12}]]
}
set still 0
set shown 0
foreach entry [lsort -real -decreasing -index 1 [lmap {name time} $times {list $name $time}]] {
  lassign $entry name time
  if {$time <= $trim_aim} {
    break
  }
  incr still
  # show why the latest of them keep their time
  if {[incr shown] <= 5} {
    set reasons {}
    foreach pad [trim_path_pads $name] {
      if {[dict exists $removed [$pad getName]]} {
        lappend reasons "[$pad getName] removed"
        continue
      }
      set shift [expr {[trim_pad_shift $pad] * (1.0 - $trim_keep)}]
      set below [balance_subtree $pad $times]
      set low [tcl::mathfunc::min {*}[lmap sink $below {dict get $times $sink}]]
      lappend reasons [format "%s shift %.1f, %d sinks from %.1f ps" [$pad getName] \
        [expr {$shift * 1e12}] [llength $below] [expr {$low * 1e12}]]
    }
    if {![llength $reasons]} {
      set reasons {"no pad on the path"}
    }
    puts [format "clock trim: left %s at %.1f ps: %s" $name [expr {$time * 1e12}] \
      [join $reasons "; "]]
  }
}
set predicted [dict values $times]
puts [format "clock trim: %d pads to remove; predicted sinks from %.1f to %.1f ps, %d still over\
  %.1f ps" [dict size $removed] [expr {[tcl::mathfunc::min {*}$predicted] * 1e12}] \
  [expr {[tcl::mathfunc::max {*}$predicted] * 1e12}] $still [expr {$trim_aim * 1e12}]]


# write the pads, each with its expected shift in ps
set out [open $flow_dir/5_2_eco_clock_pads.txt w]
dict for {name pad} $removed {
  puts $out [list $name [format %.1f [expr {[dict get $shifts $name] * 1e12}]]]
}
close $out

# Deskew mend of release 1.1 on the lane enable ECO's netlist
#
# Sourced by eco_lane_enable.tcl after the lane enable gates, with its procedures. The logic is
# built from the patched deskew's equations and proved against its synthesis by the sign-off
# command's equivalence check. Enumerated nets of the start database are named below: each one was
# found by its function in the lane enable stage's netlist (scripts/eco_net_finder.py), and its
# driver is checked here before it is used.

# Return a start net whose driver is a cell of the given kind, or stop.
proc start_net {name kind} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  set master [[net_driver_inst $net] getMaster]
  if {![string match ${kind}* [$master getName]]} {
    error "net $name is driven by [$master getName], not by $kind"
  }
  return $net
}

# Return the instance that drives a pin's net, checked against a name.
proc expect_pin {inst pin net_name} {
  set net [pin_net $inst $pin]
  if {[$net getName] ne $net_name} {
    error "[$inst getName]/$pin is on [$net getName], not on $net_name"
  }
}

proc flop_of {name} {
  return [existing_inst $name]
}

set deskew_cells_before [llength $new_insts]

set reset_low [start_net net1262 BUF]
set valid_high [start_net _110802_ INV]
set valid_flop [flop_of u_deskew.expected_valid_q_reg]
set valid_low [pin_net $valid_flop QN]

# any lane joined
set joined_low {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend joined_low [pin_net [flop_of u_deskew.joined\\\[$lane\\\]_reg] QN]
}
set any_joined [gate OR2x2 [list [gate NAND4xp25 [lrange $joined_low 0 3]] \
  [gate NAND4xp25 [lrange $joined_low 4 7]]]]

# Put a new register of the core beside a start flop, with its clock and scan enable, ahead of
# it in its scan chain.
proc deskew_flop {name neighbour} {
  global copy_cell seed_xy insertions
  set flop [add_cell $copy_cell [list CLK [pin_net $neighbour CLK] SE [pin_net $neighbour SE]] $name]
  dict set seed_xy [$flop getName] [inst_xy $neighbour]
  lappend insertions [list $neighbour [list $flop] core]
  return $flop
}

# note a joined lane a cycle late, for forgetting E
set had_flop [deskew_flop u_deskew.joined_any_q_reg $valid_flop]
connect_pin $had_flop D [gate AND2x2 [list $any_joined $reset_low]]

# discard a group beyond the next crossing while E is valid, joined or not
# Each lane's discard class is an AND of the joined bit with its other terms, so E's valid bit
# takes the joined bit's place.
set discard_gates {
  0 _185197_ A _110726_ 1 _185195_ A _110725_ 2 _185192_ A _110724_ 3 _185189_ A _110723_
  4 _185186_ A _110722_ 5 _185183_ A _110721_ 6 _185180_ A _110720_ 7 _201904_ A _001720_
}
foreach {lane name pin old} $discard_gates {
  set inst [existing_inst $name]
  expect_pin $inst $pin $old
  if {$lane == 7} {
    connect_pin $inst $pin $valid_low
  } else {
    connect_pin $inst $pin $valid_high
  }
}

# load E a cycle earlier, and step it on when the group that it came from is complete
# The step waits a cycle in a register. The readers take it as a change of E, and each bit of E
# takes E + 1 in its place.
set load_decode [existing_inst _184943_]
expect_pin $load_decode A _110758_
connect_pin $load_decode A [gate INVx2 [list [pin_net [flop_of u_deskew.spacing_q\\\[0\\\]_reg] QN]]]
set load_now [start_net _111084_ NOR2]
set complete_nets {_111053_ _019421_ _019419_ _019417_ _019415_ _019413_ net1115 _032748_}
set header_low {_111079_ _111080_ _111073_ _111074_ _111077_ _111071_ _111081_ _111075_}
set header_high {_111086_ _111088_ _111090_ _111092_ _111094_ _111096_ _111098_}
# The complete flags come late, so the lowest lane's flag is chosen by a tree of two-way choices.
proc choose_first {first_high first_low first_value second_value} {
  return [gate AO22x1 [list $first_high $first_value $first_low $second_value]]
}
set values {}
set lows {}
set highs {}
for {set lane 0} {$lane < 8} {incr lane 2} {
  set next [expr {$lane + 1}]
  set low [start_net [lindex $header_low $lane] OR]
  lappend values [choose_first [start_net [lindex $header_high $lane] BUF] $low \
    [start_net [lindex $complete_nets $lane] ""] [start_net [lindex $complete_nets $next] ""]]
  if {$lane < 6} {
    set pair_low [gate AND2x2 [list $low [start_net [lindex $header_low $next] OR]]]
    lappend lows $pair_low
    lappend highs [gate INVx2 [list $pair_low]]
  }
}
set quad_low [gate AND2x2 [list [lindex $lows 0] [lindex $lows 1]]]
set chosen_complete [choose_first [gate INVx2 [list $quad_low]] $quad_low \
  [choose_first [lindex $highs 0] [lindex $lows 0] [lindex $values 0] [lindex $values 1]] \
  [choose_first [lindex $highs 2] [lindex $lows 2] [lindex $values 2] [lindex $values 3]]]
set ahead_flop [deskew_flop u_deskew.load_ahead_q_reg $valid_flop]
connect_pin $ahead_flop D [gate AND3x1 [list $load_now $chosen_complete $reset_low]]
set ahead [gate INVx2 [list [output_net $ahead_flop QN]]]
set step [gate AND2x2 [list $ahead $reset_low]]
set no_step [gate NAND2x1 [list $ahead $reset_low]]
set carry_low [pin_net [flop_of u_deskew.expected_q\\\[0\\\]_reg] QN]
for {set bit 0} {$bit < 12} {incr bit} {
  set flop [flop_of u_deskew.expected_q\\\[$bit\\\]_reg]
  set value_low [pin_net $flop QN]
  if {$bit == 0} {
    set stepped $value_low
  } else {
    set stepped [gate XOR2xp5 [list $value_low $carry_low]]
    if {$bit < 11} {
      set carry_low [gate OR2x2 [list $carry_low $value_low]]
    }
  }
  connect_pin $flop D [gate AO22x1 [list $step $stepped $no_step [pin_net $flop D]]]
}
for {set lane 0} {$lane < 8} {incr lane} {
  set flop [flop_of u_deskew.g_reader\\\[$lane\\\].u_reader.relation_stale_q_reg]
  connect_pin $flop D [gate OR2x2 [list [pin_net $flop D] $ahead]]
}

# lane signals
# locked_low is the complement of the gated lock level, and lkg the lane locked with a known good
# header. The lane reset's value is taken from its register's own tree, ungated.
lassign [inst_xy $valid_flop] deskew_x deskew_y
set locked_low {eco_lane_enable_net49 eco_lane_enable_net55 eco_lane_enable_net60
  eco_lane_enable_net64 eco_lane_enable_net68 eco_lane_enable_net72 eco_lane_enable_net76
  eco_lane_enable_net81}
set lkg {_111086_ _111088_ _111090_ _111092_ _111094_ _111096_ _111098_}
set lane_reset_nets {}
set locked_nets {}
set lkg_nets {}
for {set lane 0} {$lane < 8} {incr lane} {
  set reset_flop [flop_of u_clock_reset.g_lane\\\[$lane\\\].u_core_lane_reset_sync.reset_reg]
  lappend lane_reset_nets [true_value_near $reset_flop $deskew_x $deskew_y]
  lappend locked_nets [start_net [lindex $locked_low $lane] OR2]
  if {$lane < 7} {
    lappend lkg_nets [start_net [lindex $lkg $lane] BUF]
  } else {
    lappend lkg_nets [gate INVx2 [list [start_net _111075_ OR3]]]
  }
}

# spend the pause of a lane that has left while locked and finds another older group after a
# discard
# The OR comes last on the count's own late path, in the fastest threshold voltage.
set joined_running [gate AND2x2 [list $any_joined $reset_low]]
set was_lows {}
for {set lane 0} {$lane < 8} {incr lane} {
  set reader u_deskew.g_reader\\\[$lane\\\].u_reader
  set was_flop [deskew_flop u_deskew.was_joined_q\\\[$lane\\\]_reg \
    [flop_of u_deskew.pause_count_q\\\[[expr {$lane * 6 + 5}]\\\]_reg]]
  set was_low [output_net $was_flop QN]
  lappend was_lows $was_low
  set lock_held [gate NOR2x1 [list [lindex $locked_nets $lane] [lindex $lane_reset_nets $lane]]]
  connect_pin $was_flop D [gate AND3x1 [list $reset_low $lock_held \
    [gate NAND2x1 [list $was_low [lindex $joined_low $lane]]]]]
  set again [gate NOR4xp25 [list [lindex $lane_reset_nets $lane] \
    [pin_net [flop_of $reader.catching_up_reg] QN] [pin_net [flop_of $reader.head_older_reg] QN] $was_low]]
  set spend [gate AND3x1 [list $joined_running [lindex $lkg_nets $lane] $again]]
  foreach bit {4 5} {
    set flop [flop_of u_deskew.pause_count_q\\\[[expr {$lane * 6 + $bit}]\\\]_reg]
    connect_pin $flop D [gate OR2x2 [list [pin_net $flop D] $spend] SL]
  }
}

# count the joined lanes and the locked lanes behind E
# A lane is behind while it catches up, or while its good header is older than E, or equal to it
# and incomplete. The register stands beside the lane's read class.
set reset_high [true_value_near [flop_of u_clock_reset.u_core_reset_sync.reset_reg] $deskew_x $deskew_y]
set counted_low {}
for {set lane 0} {$lane < 8} {incr lane} {
  set reader u_deskew.g_reader\\\[$lane\\\].u_reader
  set catching [gate NOR2x1 [list [lindex $locked_nets $lane] \
    [pin_net [flop_of $reader.catching_up_reg] QN]]]
  set late [gate OAI21xp5 [list [pin_net [flop_of $reader.head_equal_reg] QN] \
    [start_net [lindex $complete_nets $lane] ""] [pin_net [flop_of $reader.head_older_reg] QN]]]
  set behind_low [gate A2O1A1Ixp33 [list [lindex $lkg_nets $lane] $late $catching $valid_high]]
  set counted_flop [deskew_flop u_deskew.counted_q\\\[$lane\\\]_reg \
    [flop_of u_deskew.read_q\\\[$lane\\\]_reg]]
  connect_pin $counted_flop D [gate AOI21xp5 [list [lindex $joined_low $lane] $behind_low \
    $reset_high]]
  lappend counted_low [output_net $counted_flop QN]
}

# every counted lane read
set not_read {}
set unread {}
set read_lanes {}
for {set lane 0} {$lane < 8} {incr lane} {
  set read_low [pin_net [flop_of u_deskew.read_q\\\[$lane\\\]_reg] QN]
  set read_now [gate NOR2x1 [list $read_low [lindex $lane_reset_nets $lane]]]
  set read_locked [gate NOR3xp33 [list $read_low [lindex $lane_reset_nets $lane] \
    [lindex $locked_nets $lane]]]
  lappend read_lanes $read_locked
  lappend not_read [gate INVx2 [list $read_locked]]
  lappend unread [gate NOR3xp33 [list [lindex $locked_nets $lane] $read_now \
    [lindex $counted_low $lane]]]
}
set read_low_half [gate NOR4xp25 [lrange $unread 0 3]]
set read_high_half [gate NOR4xp25 [lrange $unread 4 7]]

# release early while every counted lane is read
# The release is the AND of the hold register's QN with the decode of spacing 24 and up, and every
# use of either one pairs it with the other, so an early release joins both. Only the spacing
# counter reads the decode alone, and it is loaded with 1 at an early release. The early release
# is decided a cycle ahead, in a register.
set hold_flop [flop_of u_deskew.hold_q_reg]
set early_flop [deskew_flop u_deskew.early_q_reg [flop_of u_deskew.spacing_q\\\[0\\\]_reg]]
set spacing_low {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend spacing_low [pin_net [flop_of u_deskew.spacing_q\\\[$bit\\\]_reg] QN]
}
set from_20 [gate NOR2x1 [list [lindex $spacing_low 4] \
  [gate AND2x2 [list [lindex $spacing_low 3] [lindex $spacing_low 2]]]]]
set release_low [start_net _110123_ NAND2]
connect_pin $early_flop D [gate AND3x1 [list $from_20 $release_low \
  [gate AND4x1 [list $any_joined $read_low_half $read_high_half $reset_low]]]]
set below_21 [gate AND2x2 [list [lindex $spacing_low 3] [gate AO21x1 [list [lindex $spacing_low 1] \
  [lindex $spacing_low 0] [lindex $spacing_low 2]]]]]
set early [gate NOR3xp33 [list [lindex $spacing_low 4] $below_21 [output_net $early_flop QN]] SL]
set early_low [gate INVx2 [list $early]]
set hold_low [pin_net $hold_flop QN]
set from_24 [start_net _110122_ NOR2]
set early_hold_low [gate OR2x2 [list $hold_low $early] SL]
set early_from_24 [gate OR2x2 [list $from_24 $early] SL]
set hold_gate [net_driver_inst $early_hold_low]
foreach load [$hold_low getITerms] {
  set inst [$load getInst]
  if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SI" || $inst eq $hold_gate} {
    continue
  }
  connect_pin $inst [[$load getMTerm] getName] $early_hold_low
}
set from_24_gate [net_driver_inst $early_from_24]
foreach load [$from_24 getITerms] {
  set inst [$load getInst]
  if {![$load isInputSignal] || $inst eq $from_24_gate} {
    continue
  }
  connect_pin $inst [[$load getMTerm] getName] $early_from_24
}
set release_high [start_net _110605_ AND2]
expect_pin [net_driver_inst $release_high] A [$early_hold_low getName]
expect_pin [net_driver_inst $release_high] B [$early_from_24 getName]
for {set bit 0} {$bit < 5} {incr bit} {
  set flop [flop_of u_deskew.spacing_q\\\[$bit\\\]_reg]
  if {$bit == 0} {
    connect_pin $flop D [gate AO21x1 [list $early $reset_low [pin_net $flop D]]]
  } else {
    connect_pin $flop D [gate AND2x2 [list [pin_net $flop D] $early_low]]
  }
}

# forget E in the cycle after the last joined lane leaves, unless a release reads a lane or E
# is loaded in that cycle
# The start database's valid input already takes the load while a lane is locked.
set read_none [gate AND2x2 [list [gate NOR4xp25 [lrange $read_lanes 0 3]] \
  [gate NOR4xp25 [lrange $read_lanes 4 7]]]]
set joining [gate NOR2x1 [list $release_low $read_none]]
set stay [gate OR4x1 [list [output_net $had_flop QN] $any_joined $joining $load_now]]
connect_pin $valid_flop D [gate AND2x2 [list [pin_net $valid_flop D] $stay]]

# stop the waits of a lane whose wait ran out, until it is read
# The hold register takes each joined lane's wait term as three nets of a pair of OA33 gates, one of
# them the joined bit's QN. A lane joined in its locked period waits too, so that net becomes the
# AND of the joined and joined-before QNs, and the lane's spent bit joins it. The same three nets
# with E's valid bit give the lane's group in progress.
set wait_gates {_201892_ _201893_ _201894_ _201896_}
set past_wait [gate INVx2 [list [start_net _033548_ AO21]]]
for {set lane 0} {$lane < 8} {incr lane} {
  set joined_flop [flop_of u_deskew.joined\\\[$lane\\\]_reg]
  set joined_pin ""
  foreach load [[lindex $joined_low $lane] getITerms] {
    if {[[$load getInst] getName] in $wait_gates} {
      set joined_pin $load
    }
  }
  if {$joined_pin eq ""} {
    error "joined\[$lane\] reaches no wait gate"
  }
  set wait_gate [$joined_pin getInst]
  set pin_name [[$joined_pin getMTerm] getName]
  set neither_low [gate AND2x2 [list [lindex $joined_low $lane] [lindex $was_lows $lane]]]
  set terms [list $neither_low $valid_low]
  foreach other {1 2 3} {
    set other_pin [string index $pin_name 0]$other
    if {$other_pin ne $pin_name} {
      lappend terms [pin_net $wait_gate $other_pin]
    }
  }
  set in_progress [gate NOR4xp25 $terms]
  set spent_flop [deskew_flop u_deskew.wait_spent_q\\\[$lane\\\]_reg $joined_flop]
  set spent [gate INVx2 [list [output_net $spent_flop QN]]]
  set kept [gate AND2x2 [list [gate AO21x1 [list $past_wait $in_progress $spent]] [lindex $not_read $lane]]]
  connect_pin $spent_flop D [gate AND2x2 [list [gate AO22x1 [list $release_high $kept $release_low $spent]] \
    $reset_low]]
  connect_pin $wait_gate $pin_name [gate OR2x2 [list $neither_low $spent]]
}

# read no lane while E is not valid
# The read classes are registered a cycle before the release, against the E of that cycle. Every
# functional load of each read class register, the gates above too, takes the class ANDed with
# E's valid bit. The scan chain keeps the raw value.
proc functional_class {name pin} {
  return [expr {$pin ni {SI SE}}]
}
for {set lane 0} {$lane < 8} {incr lane} {
  gate_cone [pin_net [flop_of u_deskew.read_q\\\[$lane\\\]_reg] QN] $valid_low functional_class
}

# hold a lane reset while the lane's reader reads
# The deskew reads the held reset everywhere, the gates above too, so the reset's cone is gated for
# every deskew register. It comes last, so that the cone takes in the gates above.
proc deskew_class {name pin} {
  if {$pin in {SI SE}} {
    return 0
  }
  return [string match u_deskew.* $name]
}
for {set lane 0} {$lane < 8} {incr lane} {
  set reader u_deskew.g_reader\\\[$lane\\\].u_reader
  set reading [gate INVx2 [list [pin_net [flop_of $reader.state_q\\\[1\\\]_reg] QN]]]
  set reset_flop [flop_of u_clock_reset.g_lane\\\[$lane\\\].u_core_lane_reset_sync.reset_reg]
  gate_cone [pin_net $reset_flop QN] $reading deskew_class
}
puts "deskew: [expr {[llength $new_insts] - $deskew_cells_before}] cells added"

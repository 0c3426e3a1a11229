# Toulonet-PUD lane enable ECO: new logic on the release 1.0 routed database
#
# The patch adds LANE_ENABLE, eight scan flops of the register file, and gates each lane's
# synchronized lock level and each lane's missing mark on the way to MISSING. The deskew mend of
# release 1.1 follows in eco_deskew.tcl, sourced after those gates. No tool computes a
# functional patch, so the logic is built here from the patched RTL's equations and proved against
# its synthesis by the sign-off command's equivalence check. Every flop of the kit here has a QN
# output only and stores its D value, so each QN net carries the complement of its register.
#
# No cell of the start database moves. The new cells are placed beside their loads and legalized
# alone, and only the changed nets are routed: while the detailed router runs, every other signal
# net keeps its wire and has no route guides, so that the router keeps it as it is and checks its
# own routes against it (eco_route.tcl).

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] cut_keepout.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
set eco_flow $::env(ECO_FLOW)
file mkdir $eco_flow/reports
read_db $::env(ECO_START)
keep_out_gate_cuts
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix eco_lane_enable

# cells of the patch
set flop_cell SDFHx4_ASAP7_75t_L
set copy_cell SDFHx1_ASAP7_75t_L
set gate_vt R
set repeater_cell BUFx6f_ASAP7_75t_SL
set repeater_span 55.0

# Return an instance of the start database, or stop.
proc existing_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# Return the net on a pin of an instance, or stop.
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no net on [$inst getName]/$pin"
  }
  return [$iterm getNet]
}

# Create a cell of the patch at a place, and a net for each output pin that is given one.
set new_insts {}
set new_nets {}
set touched [dict create]
set seed_xy [dict create]
proc add_net {} {
  global prefix new_nets
  set net [odb::dbNet_create [ord::get_db_block] ${prefix}_net[llength $new_nets]]
  lappend new_nets $net
  return $net
}
proc add_cell {master_name connections {name ""}} {
  global prefix new_insts
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  if {$name eq ""} {
    set name ${prefix}_[llength $new_insts]
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  foreach {pin net} $connections {
    connect_pin $inst $pin $net
  }
  return $inst
}
proc connect_pin {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[[$inst getMaster] getName] has no pin $pin"
  }
  if {[$iterm getNet] eq $net} {
    return
  }
  # The scan enable and clock trees are dont_touch against repair, so they are opened for the
  # connection alone.
  set old_net [$iterm getNet]
  set kept {}
  foreach changed [list $old_net $net] {
    if {$changed ne "NULL" && [$changed isDoNotTouch]} {
      $changed setDoNotTouch 0
      lappend kept $changed
    }
  }
  if {$old_net ne "NULL"} {
    dict set touched [$old_net getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
  foreach changed $kept {
    $changed setDoNotTouch 1
  }
}
proc output_net {inst {pin Y}} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [add_net]
  }
  return [$iterm getNet]
}
proc gate {function inputs {vt ""}} {
  global gate_vt
  if {$vt eq ""} {
    set vt $gate_vt
  }
  set master ${function}_ASAP7_75t_$vt
  set pins [dict get {
    INVx2 {A} BUFx2 {A} OR2x2 {A B} OR4x1 {A B C D} NOR2x1 {A B} AND2x2 {A B} AND3x1 {A B C}
    NAND2x1 {A B} AO21x1 {A1 A2 B} AO221x1 {A1 A2 B1 B2 C} NAND3xp33 {A B C} NAND4xp25 {A B C D}
    NOR3xp33 {A B C} NOR4xp25 {A B C D} AND4x1 {A B C D} AO22x1 {A1 A2 B1 B2} AO31x2 {A1 A2 A3 B}
    XOR2xp5 {A B} AOI21xp5 {A1 A2 B} OAI21xp5 {A1 A2 B} A2O1A1Ixp33 {A1 A2 B C}
  } $function]
  if {[llength $pins] != [llength $inputs]} {
    error "$function takes [llength $pins] inputs"
  }
  set connections {}
  foreach pin $pins net $inputs {
    lappend connections $pin $net
  }
  set inst [add_cell $master $connections]
  return [output_net $inst]
}

# Return a net that carries a port's value inside the block: the output of one of the port's
# input buffers. Some ports have several (axi_awaddr[3] has three), and no logic may sit on the
# port's own net (r16 put an OR4 there).
proc port_input {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  foreach load [[$bterm getNet] getITerms] {
    set inst [$load getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [pin_net $inst Y]
    }
  }
  error "port $port_name has no input buffer"
}

# Return the net that drives an output port through its output buffer.
proc port_source {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        error "$port_name is driven by [[$inst getMaster] getName], not by a port buffer"
      }
      return [pin_net $inst A]
    }
  }
  error "$port_name has no driver"
}

# Return a register's true value near a place, from the buffer and inverter tree on its QN net:
# the net whose driver lies nearest, with an inverter added where that net carries the complement.
proc true_value_near {flop x y} {
  set best ""
  set best_distance 0
  set nets [list [list [pin_net $flop QN] 0]]
  set seen [dict create]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lassign [net_driver_xy $net] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $net $inverted]
      set best_distance $distance
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master_name]} {
        set flip [string match INV* $master_name]
        lappend nets [list [pin_net [$iterm getInst] Y] [expr {$inverted ^ $flip}]]
      }
    }
  }
  lassign $best net inverted
  if {!$inverted} {
    set net [gate INVx2 [list $net]]
  }
  return $net
}

# Return the centre of an instance, and of a net's driver, in database units.
proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}
proc loads_xy {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isPlaced]} {
      lassign [inst_xy [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "net [$net getName] has no placed load"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_xy [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "net [$net getName] has no driver"
}

# Every cell placed now keeps its place.
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
global_route -start_incremental

# find the register file's groups
# Each copy of the register file's clock gate drives one group of configuration registers. Flop
# N of the patch joins group N, beside one of its registers, with its clock and scan enable.
set groups {}
foreach inst [$block getInsts] {
  if {![string match {u_axi.live_config*_reg} [$inst getName]]} {
    continue
  }
  set clock_net [pin_net $inst CLK]
  if {![dict exists $groups [$clock_net getName]]} {
    dict set groups [$clock_net getName] $inst
  }
}
if {[dict size $groups] == 0} {
  error "found no register of the register file"
}

# The flops take the group nearest the deskew, where the enable's loads are, all on one leaf so
# that their chain links see no skew.
set marks_x 0
set marks_y 0
for {set lane 0} {$lane < 8} {incr lane} {
  lassign [inst_xy [existing_inst u_deskew.release_missing_q\\\[$lane\\\]_reg]] x y
  set marks_x [expr {$marks_x + $x / 8}]
  set marks_y [expr {$marks_y + $y / 8}]
}
set ranked {}
dict for {name neighbour} $groups {
  lassign [inst_xy $neighbour] x y
  lappend ranked [list [expr {abs($x - $marks_x) + abs($y - $marks_y)}] $name]
}
set group_names {}
foreach entry [lrange [lsort -real -index 0 $ranked] 0 0] {
  lappend group_names [lindex $entry 1]
}
puts "lane enable: [dict size $groups] clock gate groups in the register file, flops in\
  [join $group_names {, }]"

# LANE_ENABLE flops
set cfg_reset_flop [existing_inst u_clock_reset.u_cfg_reset_sync.reset_reg]
set enable_flops {}
set enable_low {}
for {set lane 0} {$lane < 8} {incr lane} {
  set neighbour [dict get $groups [lindex $group_names [expr {$lane % [llength $group_names]}]]]
  set flop [add_cell $flop_cell [list CLK [pin_net $neighbour CLK] SE [pin_net $neighbour SE]] \
    "u_axi.lane_enable\\\[$lane\\\]_reg"]
  lappend enable_flops $flop
  lappend enable_low [output_net $flop QN]
  dict set seed_xy [$flop getName] [inst_xy $neighbour]
}
lassign [inst_xy [dict get $groups [lindex $group_names 0]]] file_x file_y

# write decode and strobe
# The register is word 0x011 (byte address 0x044): address bits 2 and 6 high, 3 to 5 and 7 to 11 low.
proc word_select {address} {
  set low [gate OR4x1 [list [port_input ${address}\[3\]] [port_input ${address}\[4\]] \
    [port_input ${address}\[5\]] [port_input ${address}\[7\]]]]
  set high [gate OR4x1 [list [port_input ${address}\[8\]] [port_input ${address}\[9\]] \
    [port_input ${address}\[10\]] [port_input ${address}\[11\]]]]
  set zeros [gate NOR2x1 [list $low $high]]
  return [gate AND3x1 [list [port_input ${address}\[2\]] [port_input ${address}\[6\]] $zeros]]
}
set write_take [port_source axi_awready]
set write_select [gate AND2x2 [list $write_take [word_select axi_awaddr]]]
set write_enable [gate AND2x2 [list $write_select [port_input axi_wstrb\[0\]]]]
set write_hold [gate INVx2 [list $write_enable]]
set cfg_reset [true_value_near $cfg_reset_flop $file_x $file_y]

# next state: reset to 1, the written byte, or the value kept
for {set lane 0} {$lane < 8} {incr lane} {
  set flop [lindex $enable_flops $lane]
  set value [gate INVx2 [list [lindex $enable_low $lane]]]
  lappend enable_high $value
  set next [gate AO221x1 [list $write_enable [port_input axi_wdata\[$lane\]] $write_hold $value \
    $cfg_reset]]
  connect_pin $flop D $next
}

# write response: OKAY for the new word
set bresp_flop [existing_inst u_axi.axi_bresp\\\[1\\\]_reg]
set write_okay [gate NAND2x1 [list $write_take $write_select]]
connect_pin $bresp_flop D [gate AND2x2 [list [pin_net $bresp_flop D] $write_okay]]

# read data and response
# An unmapped read gives data 0, so the word's bits are ORed into the next read data.
set read_take [gate AND3x1 [list [port_input axi_arvalid] [port_source axi_arready] \
  [word_select axi_araddr]]]
for {set lane 0} {$lane < 8} {incr lane} {
  set data_flop [existing_inst u_axi.axi_rdata\\\[$lane\\\]_reg]
  set old_next [pin_net $data_flop D]
  connect_pin $data_flop D [gate AO21x1 [list $read_take [lindex $enable_high $lane] $old_next]]
}
set rresp_flop [existing_inst u_axi.axi_rresp\\\[1\\\]_reg]
connect_pin $rresp_flop D [gate AND2x2 [list [pin_net $rresp_flop D] \
  [gate INVx2 [list $read_take]]]]

# Gate a register's QN net for the endpoints of one class, by moving or copying its fan-out cone.
# Each endpoint pin is classed by the procedure named in classify. A cell whose cone reaches only
# gated endpoints moves to the gated side, and a cell that reaches both is copied. With low as
# the complement of the gate's enable, the gated net carries QN OR low, the complement of the
# register ANDed with the enable.
proc endpoint_gated {classify iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  return [$classify [$inst getName] $pin]
}
proc is_combinational {inst} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && ![$master isBlock] && \
    ![string match ICG* [$master getName]]}]
}
proc gate_cone {source_net low classify} {
  global prefix
  # cone cells in topological order, and the classes that each reaches
  set order {}
  set visiting [dict create]
  proc_cone_walk $source_net order visiting
  set reaches [dict create]
  foreach inst [lreverse $order] {
    set classes {}
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {[llength [$net getBTerms]]} {
        lappend classes raw
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        if {[dict exists $reaches [$load_inst getName]]} {
          lappend classes {*}[dict get $reaches [$load_inst getName]]
        } elseif {[endpoint_gated $classify $load]} {
          lappend classes gated
        } else {
          lappend classes raw
        }
      }
    }
    dict set reaches [$inst getName] [lsort -unique $classes]
  }

  # The buffer tree of the register carries its raw value on. Each net of the tree that has loads
  # of the gated class gets a gate of its own beside its driver, so that the gated value starts
  # where its loads are and the enable, not the lock level, crosses the die.
  set tree [list $source_net]
  set tree_buffers [dict create]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach load [[lindex $tree $index] getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        dict set tree_buffers [$inst getName] 1
        lappend tree [pin_net $inst Y]
      }
    }
  }
  set gated_of [dict create]
  foreach net $tree {
    set needed 0
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [dict exists $tree_buffers [$inst getName]]} {
        continue
      }
      if {[dict exists $reaches [$inst getName]]} {
        set needed [expr {$needed || ("gated" in [dict get $reaches [$inst getName]])}]
      } elseif {[endpoint_gated $classify $load]} {
        set needed 1
      }
    }
    if {$needed} {
      dict set gated_of [$net getName] [gate OR2x2 [list $net $low] SL]
    }
  }

  # move or copy the cone
  set rewired 0
  set copied 0
  foreach inst $order {
    set classes [dict get $reaches [$inst getName]]
    if {"gated" ni $classes || [dict exists $tree_buffers [$inst getName]]} {
      continue
    }
    if {$classes eq "gated"} {
      set version $inst
    } else {
      set version [add_cell [[$inst getMaster] getName] {}]
      dict set ::seed_xy [$version getName] [inst_xy $inst]
      incr copied
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {$version ne $inst} {
          dict set gated_of [$net getName] [output_net $version $pin]
        }
      } elseif {[dict exists $gated_of [$net getName]]} {
        connect_pin $version $pin [dict get $gated_of [$net getName]]
        incr rewired
      } elseif {$version ne $inst} {
        connect_pin $version $pin $net
      }
    }
  }

  # move the gated endpoints
  dict for {name net_g} $gated_of {
    set net [[ord::get_db_block] findNet $name]
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {![$load isInputSignal] || [dict exists $reaches [$load_inst getName]] || \
          [string match ${prefix}_* [$load_inst getName]]} {
        continue
      }
      if {[endpoint_gated $classify $load]} {
        connect_pin $load_inst [[$load getMTerm] getName] $net_g
        incr rewired
      }
    }
  }
  # Each gate stands among its loads.
  dict for {name net_g} $gated_of {
    set driver [net_driver_inst $net_g]
    if {[string match ${prefix}_* [$driver getName]] && ![dict exists $::seed_xy [$driver getName]]} {
      dict set ::seed_xy [$driver getName] [loads_xy $net_g]
    }
  }
  puts "lane enable: [$source_net getName] gated on [llength $tree] nets of its tree,\
    [dict size $gated_of] gated nets, $copied cells copied, $rewired pins moved"
}
proc proc_cone_walk {net order_name visiting_name} {
  upvar $order_name order $visiting_name visiting
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {![is_combinational $inst] || [dict exists $visiting [$inst getName]]} {
      continue
    }
    dict set visiting [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        proc_cone_walk [$output getNet] order visiting
      }
    }
    set order [linsert $order 0 $inst]
  }
}

# lock level: gated for every endpoint but the LANE_STATUS read data and the scan inputs
proc lock_class {name pin} {
  if {$pin in {SI SE}} {
    return 0
  }
  return [expr {![string match {u_axi.axi_rdata*} $name]}]
}
# missing marks: gated for the MISSING count alone
proc missing_class {name pin} {
  return [expr {$pin eq "D" && [string match {u_deskew.missing_count*} $name]}]
}

# The count takes the enable from a core copy beside each mark, one core cycle old.
set insertions {}
for {set lane 0} {$lane < 8} {incr lane} {
  set lock_flop [existing_inst u_deskew.g_reader\\\[$lane\\\].u_reader.u_lock_sync.data_out_reg]
  gate_cone [pin_net $lock_flop QN] [lindex $enable_low $lane] lock_class

  set mark_flop [existing_inst u_deskew.release_missing_q\\\[$lane\\\]_reg]
  set copy [add_cell $copy_cell [list CLK [pin_net $mark_flop CLK] SE [pin_net $mark_flop SE] \
    D [lindex $enable_high $lane]] "u_deskew.release_enable_q\\\[$lane\\\]_reg"]
  dict set seed_xy [$copy getName] [inst_xy $mark_flop]
  lappend insertions [list $mark_flop [list $copy] core]
  gate_cone [pin_net $mark_flop QN] [output_net $copy QN] missing_class
}

# the deskew mend
source [file join [file dirname [info script]] eco_deskew.tcl]

# stitch the new flops into the chains
# The LANE_ENABLE flops go into chain 8 between the two neighbouring flops that lie nearest them,
# and each core copy goes into the chain of its mark's flop, ahead of it, so that no scan wire
# crosses the die. The chain list of the start database gets them at those places.
set chain_lines {}
set chain_file [open $::env(ECO_CHAINS_IN)]
while {[gets $chain_file line] >= 0} {
  lappend chain_lines $line
}
close $chain_file
set cfg_chain {}
foreach line $chain_lines {
  if {[regexp {^8 (\d+) (\S+) } $line -> position name]} {
    lappend cfg_chain $name
  }
}
lassign [dict get $seed_xy [[lindex $enable_flops 0] getName]] first_x first_y
lassign [dict get $seed_xy [[lindex $enable_flops end] getName]] last_x last_y
set best_cost -1
for {set index 1} {$index < [llength $cfg_chain]} {incr index} {
  lassign [inst_xy [existing_inst [lindex $cfg_chain [expr {$index - 1}]]]] ax ay
  lassign [inst_xy [existing_inst [lindex $cfg_chain $index]]] bx by
  set cost [expr {abs($ax - $first_x) + abs($ay - $first_y) + abs($bx - $last_x) + abs($by - $last_y)}]
  if {$best_cost < 0 || $cost < $best_cost} {
    set best_cost $cost
    set before_index $index
  }
}
lappend insertions [list [existing_inst [lindex $cfg_chain $before_index]] $enable_flops cfg]

# Put new flops into a chain ahead of a flop: they take its scan input, and it takes the QN of
# the last of them.
set inserted_before [dict create]
foreach insertion $insertions {
  lassign $insertion flop flops domain
  set link [pin_net $flop SI]
  foreach new_flop $flops {
    connect_pin $new_flop SI $link
    set link [pin_net $new_flop QN]
  }
  connect_pin $flop SI $link
  set names {}
  foreach new_flop $flops {
    lappend names [$new_flop getName]
  }
  # A later insertion ahead of the same flop comes after the earlier one in the chain.
  if {[dict exists $inserted_before [$flop getName]]} {
    set names [concat [lindex [dict get $inserted_before [$flop getName]] 0] $names]
  }
  dict set inserted_before [$flop getName] [list $names $domain]
  puts "lane enable: [llength $flops] flops stitched ahead of [$flop getName]"
}

set chain_out [open $eco_flow/reports/scan_chains.txt w]
puts $chain_out "# Scan chains of toulonet_pud with the lane enable ECO, written by\
  flow/scripts/eco_lane_enable.tcl"
set shift [dict create]
foreach line $chain_lines {
  if {[string match #* $line]} {
    if {![string match "# Scan chains*" $line]} {
      puts $chain_out $line
    }
    continue
  }
  # Split by spaces alone: the instance names keep their escaped brackets.
  lassign [split $line " "] chain position name domain
  dict incr shift $chain 0
  if {[dict exists $inserted_before $name]} {
    lassign [dict get $inserted_before $name] names new_domain
    foreach new_name $names {
      puts $chain_out "$chain [expr {$position + [dict get $shift $chain]}] $new_name $new_domain"
      dict incr shift $chain
    }
  }
  puts $chain_out "$chain [expr {$position + [dict get $shift $chain]}] $name $domain"
}
close $chain_out

# Place each new cell at the mean of the cells that it connects to, a few rounds over.
# Copies and flops start beside the cell that they copy or join.
proc connected_xy {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $placed [$other_inst getName]]} {
        lassign [dict get $placed [$other_inst getName]] x y
      } elseif {[$other_inst isPlaced]} {
        lassign [inst_xy $other_inst] x y
      } else {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      lassign [net_driver_xy $net] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "[$inst getName] connects to nothing placed"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set placed $seed_xy
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_insts {
    if {[dict exists $seed_xy [$inst getName]]} {
      continue
    }
    dict set placed [$inst getName] [connected_xy $inst $placed]
  }
}

# Buffer the long new wires: a load farther than the span from its driver gets a chain of
# repeaters on the straight line to it.
set repeaters 0
foreach net [concat $new_nets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "new net [$net getName] has no driver"
  }
  if {[dict exists $placed [$driver getName]]} {
    lassign [dict get $placed [$driver getName]] x0 y0
  } else {
    lassign [inst_xy $driver] x0 y0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[dict exists $placed [$load getName]]} {
      lassign [dict get $placed [$load getName]] x1 y1
    } else {
      lassign [inst_xy $load] x1 y1
    }
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set count [expr {int(ceil($length / $repeater_span)) - 1}]
    if {$count < 1} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set feed $net
    for {set step 1} {$step <= $count} {incr step} {
      set fraction [expr {$step / double($count + 1)}]
      set repeater [add_cell $repeater_cell [list A $feed]]
      set feed [output_net $repeater]
      dict set placed [$repeater getName] [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] \
        [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
      incr repeaters
    }
    connect_pin $load $pin $feed
  }
}
puts "lane enable: $repeaters repeaters on long wires"

# legalize the new cells alone
proc legalize_new_cells {} {
  global block start_status
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
  }
  check_placement -verbose
}
foreach inst $new_insts {
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
legalize_new_cells

# pad the hold misses at FF on the new flops and on the flops that they were stitched ahead of
# The AXI inputs reach the new register from the port buffers with no delay, and a chain link
# between two clock gate leaves sees their skew. Each pin under the aim gets delay pads ahead of
# it, which the setup slack of these paths covers many times.
set pad_cell BUFx2_ASAP7_75t_R
set pad_delay 10.0
set hold_aim 8.0
set ::clock_tree_built 1
read_timing_setup {fast}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set padded_pins {}
foreach insertion $insertions {
  lassign $insertion flop flops domain
  foreach inst [concat [list $flop] $flops] {
    foreach pin_name {D SI} {
      set pin [sta::find_pin [$inst getName]/$pin_name]
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack] || $slack >= $hold_aim} {
        continue
      }
      set count [expr {int(ceil(($hold_aim - $slack) / $pad_delay))}]
      set location [inst_xy $inst]
      set location [list [expr {[lindex $location 0] / double($dbu)}] \
        [expr {[lindex $location 1] / double($dbu)}]]
      set load_pins $pin
      for {set index 0} {$index < $count} {incr index} {
        set name ${prefix}_pad[llength $padded_pins]_$index
        set pad [insert_buffer -buffer_cell $pad_cell -load_pins $load_pins -location $location \
          -buffer_name $name -net_name ${name}_net]
        set pad_inst [sta::sta_to_db_inst $pad]
        lappend new_insts $pad_inst
        foreach iterm [$pad_inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
          }
        }
        set load_pins [sta::find_pin [get_full_name $pad]/A]
      }
      lappend padded_pins [$inst getName]/$pin_name
      puts [format "lane enable: %d hold pads at %s/%s, %.1f ps at FF" $count [$inst getName] \
        $pin_name $slack]
    }
  }
}
if {[llength $padded_pins]} {
  legalize_new_cells
}
global_connect
puts "lane enable: [llength $new_insts] cells added, [dict size $touched] nets changed"
write_db $eco_flow/5_2_eco_placed.odb
if {[info exists ::env(ECO_PLACE_ONLY)]} {
  exit
}

# route the changed nets
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $eco_flow/reports/congestion_eco.rpt

# A net whose wire on M1 or M2 crosses a new cell is routed again, because the cell now stands
# where the wire ran and the router cannot move a kept wire (14 M2 shorts stayed in r16's second
# attempt, which kept them). It keeps the guides of the release's route.
set released {}
set release_layers {M1 V1 M2}
set release_margin [expr {round(0.05 * $dbu)}]
set bucket [expr {5 * $dbu}]
set cell_boxes [dict create]
foreach inst $new_insts {
  set box [$inst getBBox]
  set entry [list [expr {[$box xMin] - $release_margin}] [expr {[$box yMin] - $release_margin}] \
    [expr {[$box xMax] + $release_margin}] [expr {[$box yMax] + $release_margin}]]
  for {set bx [expr {[lindex $entry 0] / $bucket}]} {$bx <= [lindex $entry 2] / $bucket} {incr bx} {
    for {set by [expr {[lindex $entry 1] / $bucket}]} {$by <= [lindex $entry 3] / $bucket} {incr by} {
      dict lappend cell_boxes "$bx $by" $entry
    }
  }
}
proc crosses_new_cell {x0 y0 x1 y1} {
  global cell_boxes bucket
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      if {![dict exists $cell_boxes "$bx $by"]} {
        continue
      }
      foreach box [dict get $cell_boxes "$bx $by"] {
        lassign $box cx0 cy0 cx1 cy1
        if {$x0 < $cx1 && $cx0 < $x1 && $y0 < $cy1 && $cy0 < $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set crossing 0
  $path_itr begin [$net getWire]
  while {!$crossing && [$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer_name [[[$via getBottomLayer] getUpperLayer] getName]
      } else {
        set layer_name [[$shape getTechLayer] getName]
      }
      if {$layer_name in $release_layers && \
          [crosses_new_cell [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set crossing 1
        break
      }
    }
  }
  if {$crossing} {
    odb::dbWire_destroy [$net getWire]
    dict set touched [$net getName] 1
    lappend released [$net getName]
  }
}
puts "lane enable: [llength $released] nets across new cells routed again"

# Nets whose pins the router found without an access point when it patched them as kept nets are
# routed again whole. Run r21's first route stopped in its third iteration on DRT-1231 at
# g_arm[1].u_builder.high_bias_q[44]_reg/SE, which no new cell stands beside.
foreach name {scan_enable_chain11_leaf_24_net} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set touched $name 1
  lappend released $name
}

# Route the changed nets and keep every other wire (eco_route.tcl). Kept nets within 0.3 um of the
# guides of a net to route, on its layer or the next, stay ordinary nets, and routed shapes must
# stay 0.1 um from the others, twice the widest spacing or end-of-line reach of the technology's
# rules. The router's memory then levels at 41.5 GB in its first iteration, on 4 threads as on 8
# (r17). Eight iterations: r16's route of the same nets ended with none left after five.
set new_cell_names [dict create]
foreach inst $new_insts {
  dict set new_cell_names [$inst getName] 1
}
# Where r17's route of the same nets left their guides, it ran beside 96 special nets. The shapes
# that it left off the zone (flow/eco_route_zone.txt), each grown by 0.5 um, count as guides for
# the zone, so that the kept nets there stay ordinary nets and the router checks its routes
# against them.
set zone_grow [expr {round(0.5 * $dbu)}]
set zone_extra {}
foreach box [eco_route::read_boxes [file join [file dirname [info script]] .. eco_route_zone.txt]] {
  lassign $box level x0 y0 x1 y1
  lappend zone_extra [list $level [expr {$x0 - $zone_grow}] [expr {$y0 - $zone_grow}] \
    [expr {$x1 + $zone_grow}] [expr {$y1 + $zone_grow}]]
}
puts "lane enable: [llength $zone_extra] boxes added to the route's zone"
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
set route_result [eco_route::route $block $touched $new_cell_names $eco_flow/reports/eco_drc 8 \
  [expr {round(0.3 * $dbu)}] [expr {round(0.1 * $dbu)}] $zone_extra]
foreach name [dict get $route_result changed] {
  dict set touched $name 1
}
puts "lane enable: [dict size $touched] nets routed ([llength [dict get $route_result changed]]\
  of them kept nets that the router changed), [dict get $route_result kept_markers] router\
  markers between kept nets and start cells alone"

# stop on an unrouted net or a routing violation at a routed net or new cell
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] || ![design_is_routed -verbose]} {
  puts "lane enable: [llength $unrouted] nets without wire: [lrange $unrouted 0 30]"
  write_db $eco_flow/5_2_eco_unrouted.odb
  error "the lane enable ECO leaves unrouted nets"
}
set violations [dict get $route_result eco_markers]
set exposed [dict get $route_result exposed]
puts "lane enable: $violations routing violations at routed nets or new cells,\
  [dict get $route_result off_zone] routed shapes off the zone, [llength $exposed] special nets\
  beside them"
# Special nets beside routed shapes off the zone, or beside shapes that kept nets gained, are
# listed and the stage goes on: the router did not check its routes against them, so sign-off's
# routing and DRC checks judge those places, and the ECO level's project checks fail on a list
# that is not empty (Makefile, signoff_toulonet_pud_lane_enable). r17 stopped here, and the next
# route took the listed shapes into its zone; with a stop, the sign-off of the rest waits a route.
set listing [open $eco_flow/reports/eco_exposed.txt w]
puts $listing "# special nets beside routed shapes off the zone (eco_route.tcl), one a line;\
  the shapes are in eco_drc_off_zone.txt"
foreach name $exposed {
  puts $listing $name
}
close $listing
if {[llength $exposed]} {
  puts "lane enable: the routing runs beside [llength $exposed] nets that the router did not\
    check: $exposed"
}
if {$violations} {
  puts "lane enable: kept nets beside them: [dict get $route_result beside]"
  write_db $eco_flow/5_2_eco_violations.odb
  error "the ECO's routing leaves $violations violations; see $eco_flow/reports/eco_drc.rpt"
}
check_antennas -report_file $eco_flow/reports/eco_antennas.rpt

# list the patch for the record
set listing [open $eco_flow/reports/eco_cells.txt w]
foreach inst $new_insts {
  puts $listing "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $listing
set listing [open $eco_flow/reports/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $listing $name
}
close $listing
# The threshold voltage swaps of the release's timing ECO follow, and they read this name.
write_db $eco_flow/5_2_eco_clock.odb

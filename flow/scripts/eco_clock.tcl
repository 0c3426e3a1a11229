# Toulonet-PUD clock trim of the timing ECO: removal, hold pads and routing
#
# The pads that flow/scripts/eco_clock_select.tcl chose come off their leaves: each one's loads
# move to its input net. Each endpoint that flow/scripts/eco_clock_hold.tcl found under the hold
# target at FF, in either mode, gets delay buffers ahead of its pin, if its setup slack at SS
# covers them. Only the new cells are legalized, and the changed nets are routed again
# incrementally. The stage stops on an unrouted net or on a routing violation.
# The drivers of nets over the slew limit at SS that are SLVT already, which the threshold voltage
# swaps after this stage cannot speed up, take the next stronger size of their cell here: r12
# signed off with g_arm[1].u_builder.slot_reference_q[83]_reg/D at 338.8 ps (at most 320),
# behind an OR5x1 SLVT.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] cut_keepout.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
read_db $flow_dir/5_2_detail_route.odb
keep_out_gate_cuts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# hold pads: the cell, and its delay taken low at FF and high at SS, in ps
# r12's routed database at FF: a BUFx2 RVT into one register pin took 11.8 ps.
set hold_cell BUFx2_ASAP7_75t_R
set hold_delay_fast 10.0
set hold_delay_slow 32.0
# hold slack aimed at FF, setup slack kept at SS beyond the pads, in ps, and pads at most on one
# endpoint
set hold_aim 5.0
set setup_guard 10.0
set hold_pads_most 3

# time the slow corner on the extracted wires, for the setup check of the hold pads
set ::clock_tree_built 1
read_timing_setup {slow}
set_propagated_clock [all_clocks]
read_spef $flow_dir/5_2_eco_clock_input.spef

# read the chosen pads and the hold misses
set removed {}
set pads [open $flow_dir/5_2_eco_clock_pads.txt]
while {[gets $pads line] >= 0} {
  if {[llength $line] != 2} {
    error "cannot read the pad line: $line"
  }
  set pad [$block findInst [lindex $line 0]]
  if {$pad eq "NULL"} {
    error "no pad [lindex $line 0]"
  }
  lappend removed $pad
}
close $pads
set needs [dict create]
foreach mode {func shift} {
  set misses [open $flow_dir/5_2_eco_clock_hold_$mode.txt]
  while {[gets $misses line] >= 0} {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "cannot read the hold line: $line"
    }
    lassign $line pin_name slack
    set need [expr {$hold_aim - $slack}]
    if {![dict exists $needs $pin_name] || [dict get $needs $pin_name] < $need} {
      dict set needs $pin_name $need
    }
  }
  close $misses
}
puts "clock trim: [llength $removed] pads to remove, [dict size $needs] endpoints under\
  $hold_aim ps of hold at FF"

# choose the hold pads while the timing still reads the routed wires
set hold_plan {}
dict for {pin_name need} $needs {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    error "no pin $pin_name"
  }
  set count [expr {int(ceil($need / $hold_delay_fast))}]
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup]} {
    error "cannot read the setup slack of $pin_name: $setup"
  }
  if {$count > $hold_pads_most || $setup < $count * $hold_delay_slow + $setup_guard} {
    puts [format "clock trim: hold left at %s: %.1f ps needed, setup %.1f ps at SS" $pin_name \
      $need $setup]
    continue
  }
  lappend hold_plan [list $pin_name $count]
  puts [format "clock trim: %d hold pads at %s: %.1f ps needed, setup %.1f ps at SS" $count \
    $pin_name $need $setup]
}

# Return the next stronger size of a cell in the same flavour, or an empty string.
proc stronger_master {master_name} {
  if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$} $master_name -> base size fast vt]} {
    return ""
  }
  for {set next [expr {$size + 1}]} {$next <= 4 * $size} {incr next} {
    foreach suffix [list $fast {} f] {
      set master [[ord::get_db] findMaster ${base}x${next}${suffix}_ASAP7_75t_$vt]
      if {$master ne "NULL"} {
        return [$master getName]
      }
    }
  }
  return ""
}

# choose the stronger drivers of the nets over the slew limit whose driver is SLVT
set resize [dict create]
dict for {name inst} [slew_drivers [slew_violators]] {
  set master_name [[$inst getMaster] getName]
  if {![string match *_SL $master_name]} {
    puts "clock trim: slew left to the swaps at $name ($master_name)"
    continue
  }
  set stronger [stronger_master $master_name]
  if {$stronger eq ""} {
    puts "clock trim: no stronger size of $master_name for $name"
    continue
  }
  dict set resize $name $stronger
  puts "clock trim: $name from $master_name to $stronger for slew"
}

# Every cell placed now keeps its place; only the hold pads and the resized cells are legalized.
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getPlacementStatus]
}

set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
global_route -start_incremental

# remove the pads: the loads move to the input net, which is routed again
set touched [dict create]
foreach pad $removed {
  lassign [balance_clock_pins $pad] input output
  set input_net [$input getNet]
  set output_net [$output getNet]
  if {[llength [$output_net getBTerms]]} {
    error "pad [$pad getName] drives a port"
  }
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $pad} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  $input disconnect
  $output disconnect
  odb::dbInst_destroy $pad
  dict unset touched [$output_net getName]
  odb::dbNet_destroy $output_net
  dict set touched [$input_net getName] 1
}

# insert the hold pads at their pins
set added 0
foreach entry $hold_plan {
  lassign $entry pin_name count
  set load_pins [sta::find_pin $pin_name]
  set iterm [sta::sta_to_db_pin $load_pins]
  dict set touched [[$iterm getNet] getName] 1
  # at the pin's own shapes, which lie at a macro's edge
  set box [$iterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  for {set index 0} {$index < $count} {incr index} {
    set name "eco_hold_[incr added]"
    set buffer [insert_buffer -buffer_cell $hold_cell -load_pins $load_pins -location $location \
      -buffer_name $name -net_name ${name}_net]
    set load_pins [get_pins [get_full_name $buffer]/A]
  }
}
puts "clock trim: $added hold pads inserted"

# resize the slew drivers; every net on their pins is routed again
dict for {name master_name} $resize {
  set inst [$block findInst $name]
  $inst swapMaster [[ord::get_db] findMaster $master_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}

if {$added || [dict size $resize]} {
  foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && ![dict exists $resize [$inst getName]] && \
        [$inst getPlacementStatus] ne "LOCKED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} {
      $inst setPlacementStatus [dict get $placed [$inst getName]]
    }
  }
  check_placement -verbose
}

# route the changed nets again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is gone"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_eco_clock.rpt
global_connect
puts "clock trim: [dict size $touched] nets to route again, and the hold pads' own nets"

set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
detailed_route -output_drc $flow_dir/reports/eco_clock_drc.rpt -droute_end_iter 64 -verbose 1

# stop on an unrouted net or a routing violation
if {![design_is_routed]} {
  error "the clock trim leaves unrouted nets"
}
set violations 0
if {[file exists $flow_dir/reports/eco_clock_drc.rpt]} {
  set report [open $flow_dir/reports/eco_clock_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "clock trim: $violations routing violations"
if {$violations} {
  error "the clock trim's routing leaves $violations violations;\
    see $flow_dir/reports/eco_clock_drc.rpt"
}
write_db $flow_dir/5_2_eco_clock.odb

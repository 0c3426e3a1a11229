# Toulonet-PUD clock trees

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
read_db $flow_dir/3_4_scan_stitch.odb
read_timing_setup
free_test_controls
set block [ord::get_db_block]

# Estimate clock wires on M5, where the trees are routed, and not on the platform's average
# layer, which has nearly three times the resistance.
set_wire_rc -clock -layer M5

# Move an instance to a point in microns, to be legalized later.
proc move_to {instance_name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $instance_name]
  if {$inst eq "NULL"} {
    error "no instance $instance_name"
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Return the centre of a block pin in microns.
proc pin_centre {port_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  return [list $x $y]
}

# Set each test clock multiplexer beside its clock pin, two rows in from the edge, and the
# divider with the cfg multiplexer beside the core one.
set row_height 0.27
set mux_cells {u_select_inverter u_cell}
lassign [dict get [floorplan_geometry] core] core_x0 core_y0 core_x1 core_y1
lassign [pin_centre clk_core] x y
set y [expr {$core_y0 + 2 * $row_height}]
foreach cell $mux_cells offset {0 1.0} {
  move_to u_clock_reset.u_core_mux.$cell [expr {$x + $offset}] $y
}
move_to u_clock_reset.divider_q_reg [expr {$x - 3.0}] [expr {$y + $row_height}]
move_to u_clock_reset.u_cfg_buffer.u_cell [expr {$x - 1.0}] [expr {$y + $row_height}]
foreach cell $mux_cells offset {0 1.0} {
  move_to u_clock_reset.u_cfg_mux.$cell [expr {$x + $offset}] [expr {$y + 2 * $row_height}]
}
set mux_names [list u_core_mux u_cfg_mux]
for {set lane 0} {$lane < 8} {incr lane} {
  set mux_name [format {g_lane\[%d\].u_rx_mux} $lane]
  lappend mux_names $mux_name
  lassign [pin_centre clk_rx$lane] x y
  set y [expr {$core_y1 - 3 * $row_height}]
  foreach cell $mux_cells offset {0 1.0} {
    move_to u_clock_reset.$mux_name.$cell [expr {$x + $offset}] $y
  }
}

set divider [$block findInst u_clock_reset.divider_q_reg]
if {$divider eq "NULL"} {
  error "no clock divider u_clock_reset.divider_q_reg"
}

# Speed up the cells ahead of the trees.
# Every clock reaches its tree through a multiplexer, and clk_cfg also through the divider, an
# inverter and the cfg buffer: about 250 ps at SS with the synthesized sizes, all of it in the
# cfg insertion. Stronger SLVT cells of the same function take about a third off.
proc swap_master {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  $inst swapMaster $master
}
swap_master $divider SDFHx4_ASAP7_75t_SL
set cfg_buffer [$block findInst u_clock_reset.u_cfg_buffer.u_cell]
swap_master $cfg_buffer BUFx12f_ASAP7_75t_SL
set cfg_driver [[[[$cfg_buffer findITerm A] getNet] getFirstOutput] getInst]
if {![string match INV* [[$cfg_driver getMaster] getName]]} {
  error "the cfg buffer is driven by [$cfg_driver getName], not the divider's inverter"
}
swap_master $cfg_driver INVx4_ASAP7_75t_SL
lassign [pin_centre clk_core] x y
move_to [$cfg_driver getName] [expr {$x - 5.0}] [expr {$core_y0 + 3 * $row_height}]
foreach mux_name $mux_names {
  swap_master [$block findInst u_clock_reset.$mux_name.u_cell] AO22x2_ASAP7_75t_SL
}

# Drive each tree from a strong buffer beside its multiplexer.
# The tree builder takes a net already driven by its own root buffer cell (BUFx16f SLVT) as built
# and finds no clock net, so the root buffer is the LVT one.
set root_buffer BUFx16f_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
set root_nets [dict create]
foreach mux_name $mux_names {
  set mux [$block findInst u_clock_reset.$mux_name.u_cell]
  lassign [$mux getLocation] mux_x mux_y
  regsub -all {[^A-Za-z0-9]+} $mux_name _ root_name
  append root_name _root
  set root [insert_buffer -net [[[$mux findITerm Y] getNet] getName] -buffer_cell $root_buffer \
    -location [list [expr {$mux_x / double($dbu) + 2.0}] [expr {$mux_y / double($dbu)}]] \
    -buffer_name $root_name -net_name ${root_name}_net]
  dict set root_nets $mux_name [[[$block findInst [get_full_name $root]] findITerm Y] getNet]
}
global_connect
detailed_placement

# find the clock roots
set core_root [dict get $root_nets u_core_mux]

# Take the macro clock pins off the trees.
# The tree builder gives macros a tree of their own, clocked well before the registers. Each
# pin is hung on its domain's register tree after the trees are built instead.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    lappend macro_pins [list $inst $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_pins] macro clock pins held off the trees"

# Take the clock divider off the core tree.
# Clocked straight from the root, the divider starts clk_cfg about one core insertion earlier,
# so that the cfg tree ends near the core registers instead of one whole tree later.
set divider_clock [$divider findITerm CLK]
$divider_clock disconnect

# Stand a placeholder register in for each clock gate.
# Left on the trees, the builder treats the gates like macros and delays every free register to
# match them (r09: about 180 ps of clk_core insertion, with 25 delay buffers).
# A placeholder register at the gate's place makes the tree reach it as it reaches a register,
# and the gate takes the placeholder's pin once the trees are built.
set placeholder_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_SL]
set gate_pins {}
foreach gate [clock_gates] {
  set clock_pin [$gate findITerm CLK]
  set placeholder [odb::dbInst_create $block $placeholder_master "[$gate getName]_placeholder"]
  [$placeholder findITerm CLK] connect [$clock_pin getNet]
  lassign [$gate getLocation] gate_x gate_y
  $placeholder setLocation $gate_x $gate_y
  $placeholder setPlacementStatus PLACED
  lappend gate_pins [list $gate $clock_pin $placeholder]
  $clock_pin disconnect
}
puts "cts: [llength $gate_pins] clock gates held off the trees"

# build the trees
# SLVT buffers take about a tenth off the insertion delay for one point of the SLVT share.
set cts_buffers [list BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL]
# Clusters of 16 pins within 20 um keep the leaf nets short (see the leaf split below).
clock_tree_synthesis -buf_list $cts_buffers -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
  -repair_clock_nets

# hang the divider on the core root
$divider_clock connect $core_root

# Split every long or heavy leaf net among its buffer and copies of it.
# The clusters can outgrow their diameter: a leaf of 31 clock pins over 82 um at the east edge,
# ten of them at one spot and the rest strewn up to 60 um west, gave 110 ps of slew at TT, where
# 60 ps is the limit. The pins are parted in two by nearest centre, again and again, until every
# group spans at most 25 um, holds at most 20 clock pins and weighs at most 40 register pins. Each
# group gets a buffer at its centre, fed from the leaf's input, so that the level count stays the
# same.
# Leaf nets are routed on M2 and M3, at about 46 ohm/um on r11's extracted wires: the global
# router holds only the nets between tree buffers to the clock layers. r11's leaves of up to 31
# pins over up to 35 um gave up to 155 ps of clock pin slew at TT. A gate copy's CLK pin
# (ICGx8DC) loads its leaf with up to 6.4 fF, thirteen register pins' worth: on a trial of 16 pins
# and 25 um, one leaf with eleven gate copies and five registers still gave 90 ps on the global
# route's wires. The gate copies stand as placeholder registers here, so they are weighed by name.
set leaf_pin_limit 20
set leaf_weight_limit 40
set gate_weight 13
proc leaf_load_weight {load} {
  global gate_weight
  if {[string match *_placeholder [[[lindex $load 0] getInst] getName]]} {
    return $gate_weight
  }
  return 1
}
proc leaf_weight {loads} {
  return [tcl::mathop::+ 0 {*}[lmap load $loads {leaf_load_weight $load}]]
}
# Part by span and pin count, then part each group that is still too heavy in two until none is.
proc part_leaf_loads {loads span_limit} {
  global leaf_pin_limit leaf_weight_limit
  set done {}
  set pending [part_loads $loads $span_limit $leaf_pin_limit]
  while {[llength $pending]} {
    set group [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength $group] < 2 || [leaf_weight $group] <= $leaf_weight_limit} {
      lappend done $group
      continue
    }
    lappend pending {*}[part_loads $group $span_limit [expr {[llength $group] - 1}]]
  }
  return $done
}
set dbu [$block getDbUnitsPerMicron]
set longest_leaf [expr {25 * $dbu}]
set leaf_buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_leaf_*]
set split 0
set copies 0
foreach buffer_name $leaf_buffers {
  set buffer [$block findInst $buffer_name]
  set leaf [[$buffer findITerm Y] getNet]
  if {$leaf eq "NULL"} {
    continue
  }
  set loads [net_loads $leaf]
  if {[load_span $loads] <= $longest_leaf && [llength $loads] <= $leaf_pin_limit &&
      [leaf_weight $loads] <= $leaf_weight_limit} {
    continue
  }
  set groups [part_leaf_loads $loads $longest_leaf]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set inst $buffer
    } else {
      set name "${buffer_name}_split_$index"
      set inst [odb::dbInst_create $block [$buffer getMaster] $name]
      [$inst findITerm A] connect [[$buffer findITerm A] getNet]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$inst findITerm Y] connect $net
      foreach load $group {
        [lindex $load 0] connect $net
      }
      incr copies
    }
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    incr index
  }
  puts [format "cts: split %s, %d clock pins of weight %d over %.1f um, into %d groups" \
    [$leaf getName] [llength $loads] [leaf_weight $loads] \
    [expr {[load_span $loads] / double($dbu)}] [llength $groups]]
  incr split
}
puts "cts: $split long leaf nets split, $copies leaf buffers added"

# Return the buffers of the tree below a root net whose outputs drive register clock pins.
proc leaf_buffers {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {![string match BUF* $master_name]} {
        continue
      }
      # The tree builder's dummy loads drive nothing.
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set drives_registers 0
      foreach load [$output getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
          set drives_registers 1
          break
        }
      }
      if {$drives_registers} {
        lappend leaves $inst
      } else {
        lappend pending $output
      }
    }
  }
  return $leaves
}

# Return the leaf buffer nearest to a point, with its distance.
proc nearest_leaf {leaves x y} {
  set nearest {}
  set nearest_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  return [list $nearest $nearest_distance]
}

# Put each clock gate in its placeholder's place.
# The gate drives one group of registers directly, so a gated register sees one stage more than
# a free one: the gate, 22 to 28 ps at SS into 15 fF with a leaf's input slew.
foreach entry $gate_pins {
  lassign $entry gate clock_pin placeholder
  set leaf_net [[$placeholder findITerm CLK] getNet]
  $clock_pin connect $leaf_net
  odb::dbInst_destroy $placeholder
}
puts "cts: [llength $gate_pins] clock gates in their placeholders' places"

# Hang each macro clock pin on a copy of the nearest leaf buffer of its domain.
# The copy takes the leaf's input, so that the macro is clocked with that leaf's registers. A
# macro behind a clock gate goes back on its gate, which already sits at the leaf level.
set hung 0
foreach entry $macro_pins {
  lassign $entry inst iterm root
  set driver [$root getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    $iterm connect $root
    puts "cts: [$inst getName]/[[$iterm getMTerm] getName] back on its gate [[$driver getInst] getName]"
    continue
  }
  set leaves [leaf_buffers $root]
  if {![llength $leaves]} {
    error "no leaf buffer below [$root getName] for [$inst getName]/[[$iterm getMTerm] getName]"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  lassign [nearest_leaf $leaves $pin_x $pin_y] nearest nearest_distance
  set name "macro_clock_[incr hung]"
  set copy [odb::dbInst_create $block [$nearest getMaster] $name]
  [$copy findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  $iterm connect $net
  $copy setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $copy setPlacementStatus PLACED
  puts [format "cts: %s/%s on a copy of %s, %.1f um away" [$inst getName] \
    [[$iterm getMTerm] getName] [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
}

# legalize the tree buffers
global_connect
check_supply_pins
detailed_placement
check_placement -verbose

# Balance the leaves of clk_core and clk_cfg into one window below the latest.
# The window leaves room for the step from estimated to routed wires under the 80 ps target.
set_propagated_clock [all_clocks]
balance_leaves {clk_core clk_cfg} [list [$divider getName]/CLK] 40e-12 6
global_connect
check_supply_pins
detailed_placement
check_placement -verbose

# report the trees with propagated clocks at the slow corner
estimate_parasitics -placement
set_propagated_clock [all_clocks]
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $flow_dir/4_1_cts.odb

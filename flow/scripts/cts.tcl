# Toulonet-PUD clock trees

source [file join [file dirname [info script]] common.tcl]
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

# Drive each tree from a strong buffer beside its multiplexer.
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
set divider [$block findInst u_clock_reset.divider_q_reg]
if {$divider eq "NULL"} {
  error "no clock divider u_clock_reset.divider_q_reg"
}
set divider_clock [$divider findITerm CLK]
$divider_clock disconnect

# build the trees
# SLVT buffers take about a tenth off the insertion delay for one point of the SLVT share.
set cts_buffers [list BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL]
clock_tree_synthesis -buf_list $cts_buffers -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -repair_clock_nets

# hang the divider on the core root
$divider_clock connect $core_root

# Split every long leaf net among its buffer and copies of it.
# The clusters can outgrow their diameter: a leaf of 31 clock pins over 82 um at the east edge,
# ten of them at one spot and the rest strewn up to 60 um west, gave 110 ps of slew at TT, where
# 60 ps is the limit. The pins are parted in two by nearest centre, again and again, until every
# group spans at most 50 um. Each group gets a buffer at its centre, fed from the leaf's input, so
# that the level count stays the same.
proc span {loads} {
  set xs [lsort -real [lmap load $loads {lindex $load 1}]]
  set ys [lsort -real [lmap load $loads {lindex $load 2}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc part_loads {loads limit} {
  set done {}
  set pending [list $loads]
  while {[llength $pending]} {
    set group [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength $group] < 2 || [span $group] <= $limit} {
      lappend done $group
      continue
    }
    # Start from the two pins furthest apart on the longer side.
    set xs [lsort -real -index 1 $group]
    set ys [lsort -real -index 2 $group]
    set width [expr {[lindex $xs end 1] - [lindex $xs 0 1]}]
    set height [expr {[lindex $ys end 2] - [lindex $ys 0 2]}]
    set ends [expr {$width >= $height ? [list [lindex $xs 0] [lindex $xs end]] : \
      [list [lindex $ys 0] [lindex $ys end]]}]
    set centres [lmap load $ends {lrange $load 1 2}]
    for {set pass 0} {$pass < 10} {incr pass} {
      set halves {{} {}}
      foreach load $group {
        lassign $load iterm x y
        set distances [lmap centre $centres {
          expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}
        }]
        set side [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
        lset halves $side [concat [lindex $halves $side] [list $load]]
      }
      set centres [lmap half $halves {
        if {![llength $half]} {
          break
        }
        list [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 1}]] / [llength $half]}] \
          [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 2}]] / [llength $half]}]
      }]
    }
    lappend pending {*}$halves
  }
  return $done
}

set dbu [$block getDbUnitsPerMicron]
set longest_leaf [expr {50 * $dbu}]
set leaf_buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_leaf_*]
set split 0
set copies 0
foreach buffer_name $leaf_buffers {
  set buffer [$block findInst $buffer_name]
  set leaf [[$buffer findITerm Y] getNet]
  if {$leaf eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[span $loads] <= $longest_leaf} {
    continue
  }
  set groups [part_loads $loads $longest_leaf]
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
  puts [format "cts: split %s, %d clock pins over %.1f um, into %d groups" [$leaf getName] \
    [llength $loads] [expr {[span $loads] / double($dbu)}] [llength $groups]]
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

# Hang each macro clock pin on a copy of the nearest leaf buffer of its domain.
# The copy takes the leaf's input, so that the macro is clocked with that leaf's registers.
set hung 0
foreach entry $macro_pins {
  lassign $entry inst iterm root
  set leaves [leaf_buffers $root]
  if {![llength $leaves]} {
    error "no leaf buffer below [$root getName] for [$inst getName]/[[$iterm getMTerm] getName]"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest {}
  set nearest_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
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

# report the trees with propagated clocks at the slow corner
estimate_parasitics -placement
set_propagated_clock [all_clocks]
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $flow_dir/4_1_cts.odb

# Floorplan check

# inputs, with the flow's defaults
proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set flow_dir [input FLOW_DIR build/flow]
set placed_odb [input CHECK_ODB $flow_dir/3_2_detail_place.odb]
set synth_odb [input SYNTH_ODB $flow_dir/results/asap7/toulonet_pud/base/1_synth.odb]
set settings [input CHECK_SETTINGS flow/scripts/settings.tcl]
set limits [input CHECK_LIMITS signoff/toulonet_pud.limits.toml]
set scan_odb [input CHECK_SCAN_ODB $flow_dir/3_4_scan_stitch.odb]
set scan_list [input CHECK_SCAN_CHAINS $flow_dir/reports/scan_chains.txt]

set failures 0
proc result {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}
proc finish {} {
  global failures
  if {$failures} {
    puts "check_floorplan: $failures item(s) failed"
    exit 1
  }
  puts "check_floorplan: all items passed"
  exit 0
}

foreach path [list $placed_odb $synth_odb $settings $limits $scan_odb $scan_list] {
  if {![file exists $path]} {
    result inputs 0 "$path is missing"
    finish
  }
}
puts "check_floorplan: $placed_odb against $settings"

# flow settings against the floorplan targets
source $settings
result settings.utilization [expr {$core_utilization == 0.46}] "core_utilization $core_utilization, target 0.46"
result settings.aspect [expr {$die_aspect == 1.6}] "die_aspect $die_aspect, target 1.6"
result settings.routing [expr {$top_routing_layer eq "M7" && $signal_routing_layers eq "M2-M7"}] \
  "top layer $top_routing_layer, signals on $signal_routing_layers over M1 pins, target M1 to M7"
set limits_file [open $limits]
set limits_text [read $limits_file]
close $limits_file
result limits.top_layer [regexp {top_layer\s*=\s*"M7"} $limits_text] "routing top_layer M7 in $limits"
result settings.keepout [expr {$macro_keepout > 0}] "macro keep-out $macro_keepout um"

# placed design
read_db $placed_odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc box_um {box} {
  global dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# outline
set aspect [expr {$die_width / $die_height}]
result outline.aspect [expr {$die_width > $die_height && abs($aspect / $die_aspect - 1) < 0.01}] \
  "die [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.4f $aspect],\
  setting $die_aspect within 1%"

# starting utilization, from the synthesized netlist and the placed core
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_odb
set start_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set start_area [expr {$start_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
set utilization [expr {$start_area / $core_area}]
result outline.utilization [expr {abs($utilization - $core_utilization) < 0.005}] \
  "synthesized [format %.1f $start_area] um2 over core [format %.1f $core_area] um2 is\
  [format %.2f [expr {100 * $utilization}]]%, setting [expr {100 * $core_utilization}]% within 0.5"

# macros, by master and instance path
set lanes [dict create]
set stores [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq $lane_macro} {
    if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_buffer\.u_macro$} $name -> n]} {
      dict set lanes $n $inst
    }
  } elseif {[[$inst getMaster] getName] eq $store_macro} {
    if {[regexp {^g_arm\\?\[(\d+)\\?\]\.u_store\.u_macro$} $name -> n]} {
      dict set stores $n $inst
    }
  }
}
result macros.found [expr {[lsort -integer [dict keys $lanes]] eq {0 1 2 3 4 5 6 7} && \
  [lsort -integer [dict keys $stores]] eq {0 1}}] \
  "[dict size $lanes] lane buffers, [dict size $stores] stores"
if {[dict size $lanes] != 8 || [dict size $stores] != 2} {
  finish
}

# Return the edge of a macro that faces its signal pins, from the placed pin shapes.
proc pin_face {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    set sum_x [expr {$sum_x + ($px0 + $px1) / 2}]
    set sum_y [expr {$sum_y + ($py0 + $py1) / 2}]
    incr count
  }
  set dx [expr {$sum_x / $count - ($x0 + $x1) / 2}]
  set dy [expr {$sum_y / $count - ($y0 + $y1) / 2}]
  if {abs($dx) > abs($dy)} {
    return [expr {$dx > 0 ? "east" : "west"}]
  }
  return [expr {$dy > 0 ? "north" : "south"}]
}

# M5 straps can cross the M4 rails of a macro only where the rails stay horizontal.
set upright {R0 MX MY R180}
foreach kind {lanes stores} {
  dict for {n inst} [set $kind] {
    set status [$inst getPlacementStatus]
    result macro.placed.[$inst getName] [expr {$status in {FIRM LOCKED COVER}}] \
      "status $status, orientation [$inst getOrient]"
  }
}

# lane buffers
set previous_x0 -inf
set lane_x0 {}
for {set n 0} {$n < 8} {incr n} {
  set inst [dict get $lanes $n]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lappend lane_x0 $x0
  set face [pin_face $inst]
  result lane$n.orientation [expr {[$inst getOrient] in $upright && $face eq "east"}] \
    "[$inst getOrient], pins face $face, expected east toward the receiver"
  result lane$n.north [expr {abs($y1 - $core_y1) < 0.001}] \
    "top at [format %.3f $y1] um, core top [format %.3f $core_y1] um"
  result lane$n.order [expr {$x0 > $previous_x0}] "west edge [format %.3f $x0] um"
  set previous_x0 $x0
}

# stores
set west_store [dict get $stores 0]
set east_store [dict get $stores 1]
lassign [box_um [$west_store getBBox]] wx0 wy0 wx1 wy1
lassign [box_um [$east_store getBBox]] ex0 ey0 ex1 ey1
foreach {arm inst face} [list 0 $west_store east 1 $east_store west] {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set found [pin_face $inst]
  result store$arm.orientation [expr {[$inst getOrient] in $upright && $y1 - $y0 > $x1 - $x0 && \
    $found eq $face}] "[$inst getOrient], upright, pins face $found, expected $face"
  result store$arm.south [expr {abs($y0 - $core_y0) < 0.001}] \
    "bottom at [format %.3f $y0] um, core bottom [format %.3f $core_y0] um"
}
set channel [expr {$ex0 - $wx1}]
result stores.channel [expr {abs($channel - $store_channel) < 1.0 && abs($store_channel - 12) <= 2}] \
  "[format %.3f $channel] um between the pin faces, about 12"
set band_x1 [expr {[lindex $lane_x0 7] + [[[dict get $lanes 7] getMaster] getWidth] / $dbu}]
result band.short [expr {$band_x1 + $macro_keepout <= $wx0}] \
  "lane band ends at [format %.3f $band_x1] um, store column starts at [format %.3f $wx0] um"
result strip.east [expr {$core_x1 - $ex1 >= 14}] \
  "[format %.3f [expr {$core_x1 - $ex1}]] um east of the stores, at least 14"

# keep-outs, no row and no cell within the keep-out of a macro
set macros [concat [dict values $lanes] [dict values $stores]]
set keepout_boxes {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lappend keepout_boxes [list [$inst getName] [expr {$x0 - $macro_keepout + 0.001}] \
    [expr {$y0 - $macro_keepout + 0.001}] [expr {$x1 + $macro_keepout - 0.001}] \
    [expr {$y1 + $macro_keepout - 0.001}]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
set row_hits 0
foreach row [$block getRows] {
  set row_box [box_um [$row getBBox]]
  foreach keepout $keepout_boxes {
    if {[overlaps $row_box [lrange $keepout 1 4]]} {
      incr row_hits
    }
  }
}
result keepout.rows [expr {$row_hits == 0}] "$row_hits rows inside a $macro_keepout um keep-out"
set cell_hits 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell_box [box_um [$inst getBBox]]
  foreach keepout $keepout_boxes {
    if {[overlaps $cell_box [lrange $keepout 1 4]]} {
      incr cell_hits
    }
  }
}
result keepout.cells [expr {$cell_hits == 0}] "$cell_hits cells inside a keep-out"

# pin sides
proc pin_centre {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    return {}
  }
  lassign [box_um [$bpin getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
proc side {x y} {
  global die_x0 die_y0 die_x1 die_y1
  if {abs($y - $die_y1) < 0.5} {return north}
  if {abs($y - $die_y0) < 0.5} {return south}
  if {abs($x - $die_x0) < 0.5} {return west}
  if {abs($x - $die_x1) < 0.5} {return east}
  return inside
}
set misplaced {}
set lane_misplaced {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $bterm
    continue
  }
  set centre [pin_centre $bterm]
  if {$centre eq ""} {
    lappend misplaced "$name (no pin)"
    continue
  }
  lassign $centre x y
  set pin(x,$name) $x
  set pin(y,$name) $y
  if {[regexp {^(clk_rx|rst_rx|rx)(\d)} $name -> group n]} {
    set expected north
    set slot_x0 [expr {[lindex $lane_x0 $n] - $macro_keepout}]
    set slot_x1 [expr {$n < 7 ? [lindex $lane_x0 [expr {$n + 1}]] - $macro_keepout : $wx0}]
    if {$x < $slot_x0 || $x > $slot_x1} {
      lappend lane_misplaced $name
    }
  } elseif {[string match tracker_in* $name]} {
    set expected west
  } elseif {[regexp {^(tracker_out|trigger_|readout_)} $name]} {
    set expected east
  } else {
    set expected south
  }
  if {[side $x $y] ne $expected} {
    lappend misplaced "$name ([side $x $y], expected $expected)"
  }
}
result pins.sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] off their side[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"
result pins.lane_slots [expr {[llength $lane_misplaced] == 0}] \
  "[llength $lane_misplaced] lane pins outside their slot [lrange $lane_misplaced 0 4]"

# tracker bus, bit 0 southmost, in and out at equal heights
set order_errors 0
set height_errors 0
for {set i 0} {$i < 256} {incr i} {
  if {![info exists pin(y,tracker_in\[$i\])] || ![info exists pin(y,tracker_out\[$i\])]} {
    incr order_errors
    continue
  }
  if {$i > 0 && $pin(y,tracker_in\[$i\]) <= $pin(y,tracker_in\[[expr {$i - 1}]\])} {
    incr order_errors
  }
  if {abs($pin(y,tracker_in\[$i\]) - $pin(y,tracker_out\[$i\])) > 0.001} {
    incr height_errors
  }
}
result pins.tracker_order [expr {$order_errors == 0}] "$order_errors bits out of order or missing"
result pins.tracker_heights [expr {$height_errors == 0}] "$height_errors bits at unequal heights"

# tracker columns
# Each bit's input buffer and stage-one flop must sit at the west core edge and its stage-two
# flop and output buffer at the east core edge, in the row of the bit's pin, and fixed. A column
# is 1.9 um deep (end cap, port buffer and flop), or 3.2 um where a tap cell sits in the row, so
# 4 um leaves room for the widest scan flop. The row that holds a pin's centre lies within half a
# row height of it.
set tracker_edge_limit 4.0
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
set tracker_height_limit [expr {$row_height / 2}]

# Return 1 for a buffer or an inverter.
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set directions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend directions [$mterm getIoType]
    }
  }
  return [expr {[lsort $directions] eq {INPUT OUTPUT}}]
}

# Return the flops whose D pin a net reaches through buffers and inverters.
proc data_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[data_flops [$output getNet]]
        }
      }
    }
  }
  return [lsort -unique $flops]
}

# Return the flop behind a net through buffers and inverters, or NULL.
proc driving_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {[is_repeater $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [driving_flop [$input getNet]]
        }
      }
    }
  }
  return NULL
}

# Return the faults of one column cell: too far from its core edge or its pin height, or not
# fixed.
proc column_faults {inst edge pin_y} {
  global core_x0 core_x1 tracker_edge_limit tracker_height_limit tracker_depth tracker_offset
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set depth [expr {$edge eq "west" ? $x1 - $core_x0 : $core_x1 - $x0}]
  set offset [expr {abs(($y0 + $y1) / 2 - $pin_y)}]
  set tracker_depth($edge) [expr {max($tracker_depth($edge), $depth)}]
  set tracker_offset($edge) [expr {max($tracker_offset($edge), $offset)}]
  set faults {}
  if {$depth > $tracker_edge_limit + 0.0005} {
    lappend faults "[format %.3f $depth] um from the $edge core edge"
  }
  if {$offset > $tracker_height_limit + 0.0005} {
    lappend faults "[format %.3f $offset] um from its pin height"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "status [$inst getPlacementStatus]"
  }
  if {[llength $faults] == 0} {
    return {}
  }
  return [list "[$inst getName] at ([format %.3f $x0], [format %.3f $y0]): [join $faults {, }]"]
}

set tracker_offenders(west) {}
set tracker_offenders(east) {}
set tracker_depth(west) 0.0
set tracker_depth(east) 0.0
set tracker_offset(west) 0.0
set tracker_offset(east) 0.0
set trace_errors {}
for {set i 0} {$i < 256} {incr i} {
  set in_port [$block findBTerm "tracker_in\[$i\]"]
  set out_port [$block findBTerm "tracker_out\[$i\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || ![info exists pin(y,tracker_in\[$i\])]} {
    lappend trace_errors "bit $i has no ports"
    continue
  }

  # input buffer and stage one
  set loads [[$in_port getNet] getITerms]
  set in_buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
  if {$in_buffer eq "NULL" || ![is_repeater $in_buffer]} {
    lappend trace_errors "tracker_in\[$i\] has no single port buffer"
    continue
  }
  set stage_one [data_flops [[$in_buffer findITerm Y] getNet]]
  if {[llength $stage_one] != 1} {
    lappend trace_errors "tracker_in\[$i\] reaches [llength $stage_one] flops"
    continue
  }

  # output buffer and stage two
  set out_buffer NULL
  foreach iterm [[$out_port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq "NULL" || ![is_repeater $out_buffer]} {
    lappend trace_errors "tracker_out\[$i\] has no port buffer"
    continue
  }
  set stage_two [driving_flop [[$out_buffer findITerm A] getNet]]
  if {$stage_two eq "NULL" || $stage_two ni [data_flops [[$stage_one findITerm QN] getNet]]} {
    lappend trace_errors "tracker_out\[$i\] is not driven from stage one of tracker_in\[$i\]"
    continue
  }

  foreach inst [list $in_buffer $stage_one] {
    lappend tracker_offenders(west) {*}[column_faults $inst west $pin(y,tracker_in\[$i\])]
  }
  foreach inst [list $stage_two $out_buffer] {
    lappend tracker_offenders(east) {*}[column_faults $inst east $pin(y,tracker_out\[$i\])]
  }
}
result tracker.bits [expr {[llength $trace_errors] == 0}] \
  "[expr {256 - [llength $trace_errors]}] of 256 bits traced from tracker_in through both\
  stages to tracker_out[expr {[llength $trace_errors] ? ": [lrange $trace_errors 0 4]" : ""}]"
foreach edge {west east} cells {{input buffers and stage one} {stage two and output buffers}} {
  result tracker.$edge [expr {[llength $tracker_offenders($edge)] == 0}] \
    "$cells up to [format %.3f $tracker_depth($edge)] um from the $edge core edge (limit\
    $tracker_edge_limit) and [format %.3f $tracker_offset($edge)] um from their pin heights\
    (limit [format %.3f $tracker_height_limit]), [llength $tracker_offenders($edge)] offenders"
  foreach offender $tracker_offenders($edge) {
    puts "  $offender"
  }
}

# clk_core near the south centre, accept port under the store channel
set centre [expr {($die_x0 + $die_x1) / 2}]
set clock_offset [expr {abs($pin(x,clk_core) - $centre)}]
result pins.clk_core [expr {$clock_offset < 0.05 * $die_width}] \
  "[format %.3f $clock_offset] um from the centre of the south edge"
set accept_outside 0
foreach name [array names pin x,accept_*] {
  if {$pin($name) < $wx1 || $pin($name) > $ex0} {
    incr accept_outside
  }
}
result pins.accept [expr {$accept_outside == 0}] "$accept_outside accept pins outside the channel"

# routing layers, nothing above M7 and the supply pins on M7
set top_level [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      if {[[$sbox getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
result layers.top [expr {$high_shapes == 0}] "$high_shapes shapes above $top_routing_layer"
set supply_layers {}
foreach bterm $supply_pins {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      lappend supply_layers [[$pin_box getTechLayer] getName]
    }
  }
}
result layers.supply_pins [expr {[llength $supply_pins] == 2 && \
  [lsort -unique $supply_layers] eq $top_routing_layer}] \
  "[llength $supply_pins] supply ports on [lsort -unique $supply_layers]"
set rail_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        lappend rail_layers [[$sbox getTechLayer] getName]
      }
    }
  }
}
set rail_layers [lsort -unique $rail_layers]
set missing_layers {}
foreach layer {M1 M2 M5 M6 M7} {
  if {$layer ni $rail_layers} {
    lappend missing_layers $layer
  }
}
result layers.grid [expr {[llength $missing_layers] == 0}] \
  "grid on $rail_layers, needs rails on M1 and M2 and straps on M5, M6 and M7"

# every supply pin on a net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
result grid.supply_pins [expr {$floating == 0}] "$floating supply pins on no net"

# taps and legal placement
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps
  }
}
result placement.taps [expr {$taps > 0}] "$taps well taps and end caps"
set legal [expr {![catch {check_placement} message]}]
result placement.legal $legal [expr {$legal ? "check_placement clean" : $message}]

# scan flops, every flop a scan flop with its enable on scan_en
set plain_flops 0
set scan_flops 0
set loose_enables 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    incr plain_flops
  } elseif {[string match SDF* $master_name]} {
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} {
      incr loose_enables
    }
  }
}
result scan.flops [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops plain flops"
result scan.enable [expr {$loose_enables == 0}] "$loose_enables scan flops with an unconnected enable"

# scan chains, traced from the ports of the stitched database
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $scan_odb
set scan_block [[$scan_db getChip] getBlock]
puts "check_floorplan: chains of $scan_odb"

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Return the clock sources behind a net, through buffers, clock gates and test multiplexers.
proc clock_sources {net} {
  global clock_source_cache
  set key [$net getId]
  if {[info exists clock_source_cache($key)]} {
    return $clock_source_cache($key)
  }
  set clock_source_cache($key) {}
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend sources "port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      lappend sources {*}[clock_sources [[$inst findITerm CLK] getNet]]
    } elseif {[[$inst getMaster] isSequential]} {
      lappend sources "flop [$inst getName]"
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend sources {*}[clock_sources [$input getNet]]
        }
      }
    }
  }
  set clock_source_cache($key) [lsort -unique $sources]
  return $clock_source_cache($key)
}

# Return the domain of a scan flop: rxN, cfg behind the divider flop, or core.
proc clock_domain {inst} {
  set functional {}
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    return none
  }
  foreach source [clock_sources $clock_net] {
    if {$source ni {{port clk_scan} {port test_mode}}} {
      lappend functional $source
    }
  }
  if {[llength $functional] != 1} {
    return mixed
  }
  lassign [lindex $functional 0] kind source
  if {$kind eq "flop"} {
    return cfg
  } elseif {$source eq "clk_core"} {
    return core
  } elseif {[regexp {^clk_rx([0-7])$} $source -> lane]} {
    return rx$lane
  }
  return $source
}

# Return the one load of a net with the given pin name, or NULL.
proc single_load {net pin_name} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin_name} {
      lappend found $iterm
    }
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : "NULL"}]
}

# Return the flops that a net reaches through at most two gates.
proc flops_behind {net depth} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst]} {
      lappend flops [$inst getName]
    } elseif {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[flops_behind [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $flops]
}

# count the scan flops
set scan_total 0
foreach inst [$scan_block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_total
  }
}

# follow each chain from scan_in through the SI and QN pins to scan_out
set chain_errors {}
set port_errors {}
for {set chain 0} {$chain < 16} {incr chain} {
  set chain_flops($chain) {}
  set in_port [$scan_block findBTerm "scan_in\[$chain\]"]
  set out_port [$scan_block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL" || \
      [$out_port getNet] eq "NULL"} {
    lappend port_errors "chain $chain has no scan ports"
    lappend chain_errors "chain $chain has no scan ports"
    continue
  }

  # scan input buffer
  set in_loads [[$in_port getNet] getITerms]
  set buffer [expr {[llength $in_loads] == 1 ? [[lindex $in_loads 0] getInst] : "NULL"}]
  if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
    lappend port_errors "scan_in\[$chain\] drives [llength $in_loads] pins and no single buffer"
    lappend chain_errors "chain $chain has no scan input"
    continue
  }
  set net [[$buffer findITerm Y] getNet]

  # links
  set ended 0
  while {[llength $chain_flops($chain)] <= $scan_total} {
    set load [single_load $net SI]
    if {$load ne "NULL" && [is_scan_flop [$load getInst]]} {
      set flop [$load getInst]
      lappend chain_flops($chain) [$flop getName]
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output_net [[$inst findITerm Y] getNet]
        if {$output_net ne "NULL" && [$output_net getBTerms] eq [list $out_port]} {
          set ended 1
        }
      }
    }
    break
  }
  if {!$ended} {
    lappend chain_errors "chain $chain stops after [llength $chain_flops($chain)] flops\
      without reaching scan_out\[$chain\] through a buffer"
  }
  set out_drivers 0
  foreach iterm [[$out_port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      incr out_drivers
    }
  }
  if {$out_drivers != 1} {
    lappend port_errors "scan_out\[$chain\] has $out_drivers drivers"
  }
}
result scan.chains [expr {[llength $chain_errors] == 0}] \
  "[expr {16 - [llength $chain_errors]}] of 16 chains from scan_in to scan_out[expr {\
  [llength $chain_errors] ? ": [lrange $chain_errors 0 2]" : ""}]"
result scan.ports [expr {[llength $port_errors] == 0}] \
  "[llength $port_errors] scan ports without their own buffer[expr {\
  [llength $port_errors] ? ": [lrange $port_errors 0 2]" : ""}]"

# every scan flop on exactly one chain
set on_chain [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  foreach name $chain_flops($chain) {
    dict incr on_chain $name
  }
}
set repeated 0
dict for {name count} $on_chain {
  if {$count > 1} {
    incr repeated
  }
}
set unchained [expr {$scan_total - [dict size $on_chain]}]
result scan.coverage [expr {$unchained == 0 && $repeated == 0 && $scan_total > 0}] \
  "$scan_total scan flops, $unchained on no chain, $repeated on more than one"

# one clock tree a chain, lanes on chains 0 to 7, cfg on 8 and core on 9 to 15
set domain_errors {}
set core_lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set expected [expr {$chain < 8 ? "rx$chain" : ($chain == 8 ? "cfg" : "core")}]
  set domains [dict create]
  foreach name $chain_flops($chain) {
    dict incr domains [clock_domain [$scan_block findInst $name]]
  }
  if {[dict keys $domains] ne [list $expected]} {
    lappend domain_errors "chain $chain: $domains, expected $expected"
  }
  if {$chain >= 9} {
    lappend core_lengths [llength $chain_flops($chain)]
  }
  puts "check_floorplan: chain $chain, $expected, [llength $chain_flops($chain)] flops"
}
result scan.domains [expr {[llength $domain_errors] == 0}] \
  "[llength $domain_errors] chains off their own clock tree[expr {\
  [llength $domain_errors] ? ": [lrange $domain_errors 0 2]" : ""}]"
set core_lengths [lsort -integer $core_lengths]
set shortest [lindex $core_lengths 0]
set longest [lindex $core_lengths end]
result scan.balance [expr {$shortest > 0 && $longest <= 1.05 * $shortest}] \
  "core chains of $shortest to $longest flops, within 5%"

# synchronizers
# No chain may end on a first stage, and a first stage may feed only its own second stage,
# which must follow it on the chain.
set sync_errors {}
set first_stages 0
for {set chain 0} {$chain < 16} {incr chain} {
  set names $chain_flops($chain)
  for {set position 0} {$position < [llength $names]} {incr position} {
    set name [lindex $names $position]
    if {![regexp {u_\w*sync\w*\.stage1_q} $name]} {
      continue
    }
    incr first_stages
    set next [lindex $names [expr {$position + 1}]]
    set behind [flops_behind [[[$scan_block findInst $name] findITerm QN] getNet] 2]
    if {$next eq ""} {
      lappend sync_errors "chain $chain ends on $name"
    } elseif {$behind ne [list $next]} {
      lappend sync_errors "$name feeds [llength $behind] flops, not only $next after it"
    }
  }
}
result scan.synchronizers [expr {[llength $sync_errors] == 0 && $first_stages > 0}] \
  "$first_stages first stages, [llength $sync_errors] errors[expr {\
  [llength $sync_errors] ? ": [lrange $sync_errors 0 2]" : ""}]"

# chain list for the shift simulation
set list_errors 0
set list_lines 0
set list_file [open $scan_list]
while {[gets $list_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  incr list_lines
  if {![regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> chain position name domain] || $chain > 15 || \
      [lindex $chain_flops($chain) $position] ne $name} {
    incr list_errors
  }
}
close $list_file
result scan.list [expr {$list_errors == 0 && $list_lines == [dict size $on_chain]}] \
  "$list_lines lines in $scan_list, $list_errors differ from the database"

finish

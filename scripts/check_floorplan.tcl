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

foreach path [list $placed_odb $synth_odb $settings $limits] {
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
# The chains are not stitched yet, so the chain count and order are not checked here.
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

finish

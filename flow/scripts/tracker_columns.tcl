# Tracker bus columns

# Return 1 for a buffer or an inverter: one signal input, one signal output, no state.
proc tracker_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Return the net on the input or the output pin of a repeater.
proc tracker_repeater_net {inst direction} {
  foreach iterm [$inst getITerms] {
    if {($direction eq "in" && [$iterm isInputSignal]) || \
        ($direction eq "out" && [$iterm isOutputSignal])} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Return the flops whose D pin a net reaches through repeaters.
proc tracker_flops_after {net} {
  set flops {}
  if {$net eq "NULL"} {
    return $flops
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend flops $inst
      }
    } elseif {[tracker_repeater $inst]} {
      lappend flops {*}[tracker_flops_after [tracker_repeater_net $inst out]]
    }
  }
  return [lsort -unique $flops]
}

# Return the flop that drives a net through repeaters, or NULL.
proc tracker_flop_before {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {[tracker_repeater $inst]} {
      return [tracker_flop_before [tracker_repeater_net $inst in]]
    }
  }
  return NULL
}

# Return the cells of every tracker bit, traced from its two ports.
# Each entry holds the input buffer, the stage-one flop, the stage-two flop and the output
# buffer. Stage two must be fed from stage one of the same bit, so a bit order that changed
# between the stages stops the flow.
proc tracker_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  for {set bit 0} {$bit < 256} {incr bit} {
    set in_port [$block findBTerm "tracker_in\[$bit\]"]
    set out_port [$block findBTerm "tracker_out\[$bit\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "tracker bit $bit has no port"
    }

    # input buffer and stage one
    set in_loads [[$in_port getNet] getITerms]
    set in_buffer [expr {[llength $in_loads] == 1 ? [[lindex $in_loads 0] getInst] : "NULL"}]
    if {$in_buffer eq "NULL" || ![tracker_repeater $in_buffer]} {
      error "tracker_in\[$bit\] drives [llength $in_loads] pins and no single port buffer"
    }
    set stage_one [tracker_flops_after [tracker_repeater_net $in_buffer out]]
    if {[llength $stage_one] != 1} {
      error "tracker_in\[$bit\] reaches [llength $stage_one] flops, expected one"
    }

    # output buffer and stage two
    set out_buffer NULL
    foreach iterm [[$out_port getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set out_buffer [$iterm getInst]
      }
    }
    if {$out_buffer eq "NULL" || ![tracker_repeater $out_buffer]} {
      error "tracker_out\[$bit\] is not driven by a port buffer"
    }
    set stage_two [tracker_flop_before [tracker_repeater_net $out_buffer in]]
    if {$stage_two eq "NULL" || \
        $stage_two ni [tracker_flops_after [[$stage_one findITerm QN] getNet]]} {
      error "tracker_out\[$bit\] is not driven from stage one of tracker_in\[$bit\]"
    }
    dict set cells $bit [list $in_buffer $stage_one $stage_two $out_buffer]
  }
  return $cells
}

# Return the centre height of a block pin in DBU.
proc tracker_pin_y {port_name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port_name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Return, by row, the x intervals near either core edge that a cell may not overlap: fixed cells
# (end caps, taps, macros), placement blockages, and supply shapes on M1, M2 and the cut between
# them.
# The rails lie on the row edges, where every cell expects them, so a supply shape counts only
# where it reaches past the rail width into a row.
proc tracker_obstacles {depth} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set west_x1 [expr {[$core xMin] + $depth}]
  set east_x0 [expr {[$core xMax] - $depth}]
  set m2_level [[[ord::get_db_tech] findLayer M2] getRoutingLevel]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
  }
  set rail 0
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          if {[[$via getBottomLayer] getRoutingLevel] >= $m2_level} {
            continue
          }
        } elseif {[[$sbox getTechLayer] getRoutingLevel] > $m2_level} {
          continue
        } elseif {[$sbox getWireShapeType] eq "FOLLOWPIN"} {
          set rail [expr {max($rail, [$sbox yMax] - [$sbox yMin])}]
        }
        lappend shapes $sbox
      }
    }
  }
  foreach sbox $shapes {
    lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $rail]
  }

  # keep the boxes in the two windows, as x intervals by row
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set counts [dict create cells 0 supply 0]
  set obstacles [dict create]
  foreach row [$block getRows] {
    dict set obstacles [[$row getBBox] yMin] {}
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1 margin
    if {$x0 >= $west_x1 && $x1 <= $east_x0} {
      continue
    }
    set first [expr {int(floor(($y0 - [$core yMin]) / double($row_height)))}]
    set last [expr {int(ceil(($y1 - [$core yMin]) / double($row_height))) - 1}]
    set found 0
    for {set k $first} {$k <= $last} {incr k} {
      set row_y0 [expr {[$core yMin] + $k * $row_height}]
      if {[dict exists $obstacles $row_y0] && $y0 < $row_y0 + $row_height - $margin && \
          $y1 > $row_y0 + $margin} {
        dict lappend obstacles $row_y0 [list $x0 $x1]
        set found 1
      }
    }
    dict incr counts [expr {$margin ? "supply" : "cells"}] $found
  }
  set depth_um [expr {$depth / double([$block getDbUnitsPerMicron])}]
  puts "tracker_columns: [dict get $counts cells] fixed cells or blockages and\
    [dict get $counts supply] supply shapes in the rows within $depth_um um of the core edges"
  return $obstacles
}

# Return the row segment at an edge that holds a height, or NULL.
proc tracker_row {edge y} {
  set core [[ord::get_db_block] getCoreArea]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    if {($edge eq "west" && [$box xMin] == [$core xMin]) || \
        ($edge eq "east" && [$box xMax] == [$core xMax])} {
      return $row
    }
  }
  return NULL
}

# Return the first site of a row from the cursor, going away from the edge, at which a cell of
# the given width meets no obstacle, or {} when none is left within the depth.
proc tracker_free_x {row width cursor edge obstacles depth} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  if {$edge eq "west"} {
    set step $site
    set x [expr {$origin + int(ceil(($cursor - $origin) / double($site))) * $site}]
  } else {
    set step [expr {-$site}]
    set x [expr {$origin + int(floor(($cursor - $width - $origin) / double($site))) * $site}]
  }
  set low [expr {$edge eq "west" ? [$box xMin] : [$box xMax] - $depth}]
  set high [expr {$edge eq "west" ? [$box xMin] + $depth : [$box xMax]}]
  while {$x >= $low && $x + $width <= $high} {
    set clear 1
    foreach obstacle $obstacles {
      lassign $obstacle ox0 ox1
      if {$x < $ox1 && $ox0 < $x + $width} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $x
    }
    incr x $step
  }
  return {}
}

# Hold the two tracker stages in their columns at the heights of their pins.
# The input buffer and stage one go to the west core edge, the output buffer and stage two to
# the east core edge, the port buffer nearest its pin. Each bit takes the row that holds its
# pin's centre, in the row's orientation. The cells are fixed (FIRM), so placement and the later
# repairs leave them where they are. Call after buffer_ports and before global_placement.
proc place_tracker_columns {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # search depth
  # A cell goes at most 8 um in from its core edge. The column needs 1.9 um (end cap, port
  # buffer and flop), and 8 um leaves room for tap cells and a neighbour in the same row. A bit
  # that does not fit stops the flow.
  set depth [expr {round(8.0 * $dbu)}]
  set obstacles [tracker_obstacles $depth]

  # find the cells
  set cells [tracker_cells]
  puts "tracker_columns: [dict size $cells] bits traced from tracker_in to tracker_out"

  # place each bit from its core edge inwards
  set deepest(west) 0
  set deepest(east) 0
  set offset 0
  dict for {bit bit_cells} $cells {
    lassign $bit_cells in_buffer stage_one stage_two out_buffer
    foreach edge {west east} port [list "tracker_in\[$bit\]" "tracker_out\[$bit\]"] \
        insts [list [list $in_buffer $stage_one] [list $out_buffer $stage_two]] {
      set pin_y [tracker_pin_y $port]
      set row [tracker_row $edge $pin_y]
      if {$row eq "NULL"} {
        error "no row at the $edge core edge at the height of $port"
      }
      set box [$row getBBox]
      set row_obstacles [dict get $obstacles [$box yMin]]
      set cursor [expr {$edge eq "west" ? [$box xMin] : [$box xMax]}]
      foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        set x [tracker_free_x $row $width $cursor $edge $row_obstacles $depth]
        if {$x eq ""} {
          error "no room for [$inst getName] within [expr {$depth / double($dbu)}] um of the\
            $edge core edge at the height of $port"
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        lappend row_obstacles [list $x [expr {$x + $width}]]
        set cursor [expr {$edge eq "west" ? $x + $width : $x}]
        set deepest($edge) [expr {max($deepest($edge), \
          $edge eq "west" ? $cursor - [$core xMin] : [$core xMax] - $cursor)}]
        if {$bit % 85 == 0} {
          puts [format "tracker_columns: bit %3d %-36s at (%.3f, %.3f) %s" $bit [$inst getName] \
            [expr {$x / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$row getOrient]]
        }
      }
      dict set obstacles [$box yMin] $row_obstacles
      set offset [expr {max($offset, abs(([$box yMin] + [$box yMax]) / 2 - $pin_y))}]
    }
  }
  puts [format "tracker_columns: %d cells fixed, columns %.3f um (west) and %.3f um (east)\
    deep, row centres within %.3f um of their pins" [expr {4 * [dict size $cells]}] \
    [expr {$deepest(west) / double($dbu)}] [expr {$deepest(east) / double($dbu)}] \
    [expr {$offset / double($dbu)}]]
}

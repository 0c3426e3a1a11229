# Toulonet-PUD: route an ECO's changed nets on a routed database and keep every other wire
#
# The detailed router routes the nets that have route guides. A net without guides keeps its wire:
#   - near the routes (its wire comes within the margin of a guide of a net to route, on that
#     layer or the next one up or down), it stays an ordinary net, and the router checks its own
#     routes against that wire by every rule of the technology;
#   - elsewhere, it is handed to the router as a special net whose shapes are copies of its wire,
#     with the wire detached meanwhile, because the router destroys the wires of special nets when
#     it writes its result.
# Run r16 held every net as a special net: the router keeps only the spacing of supply wires from
# special wires, and 185 corner, end-of-line and spacing violations were left beside the ECO's
# routes. Holding every net as an ordinary one took the router past 43 GB within a fifth of its
# first iteration (r17, first attempt), as a full route of the design does.
#
# Boxes where an earlier route of the same nets left their guides can be given; they count as
# guides for the zone (r17: 424 routed shapes off the zone ran beside 96 special nets).
# After the route, a shape of a routed net that lies beyond the margin less the check distance of
# the guides (on that layer or the next one) must stand at least the check distance from any
# special wire; the shapes off that zone are listed for the next route. A kept ordinary net routes
# with a copy of its wire and gets its own wire back after the route, since the router adds
# patches of metal to kept nets (r18). Two kinds of kept net keep the router's wire and count as
# routed: one whose path shapes the router changed, and one to which the router added a patch
# within the check distance of a routed shape on the patch's level (r19 took such a patch away,
# and sign-off found the corner spacing violation that it had mended). The shapes that these nets
# gain are checked against the zone as the routed shapes are.
# Where the router's final check finds a marker between a routed net (or a new cell) and a kept
# net, the stage stops and lists that net. A second detailed_route in the same session does not
# start afresh: on a routed gcd of the platform, it wrote a wire again to a net that the first had
# kept as an ordinary net and the second held as special. Such a net is routed by another run.
#
# Markers between kept nets and cells of the start database alone lie on wires and cells that the
# start database already had, unchanged: each kept net's shapes are compared before and after the
# route. They are listed in the log and left to the sign-off checks.

namespace eval eco_route {
  variable path_itr [odb::dbWirePathItr]
  variable path [odb::dbWirePath]
  variable path_shape [odb::dbWirePathShape]
  variable bucket
  variable decoder [odb::dbWireDecoder]
}

# A net's shapes as a sorted list of levels and boxes, to compare before and after the route.
proc eco_route::shape_list {shapes} {
  set list {}
  foreach shape $shapes {
    lappend list [lrange $shape 0 4]
  }
  return [lsort $list]
}

# The shapes of a net's wire, each {levels x0 y0 x1 y1 kind object}: the routing levels that the
# shape is on (two for a via), its box, and the via or layer to copy it with.
proc eco_route::shapes {net} {
  variable path_itr
  variable path
  variable path_shape
  set shapes {}
  $path_itr begin [$net getWire]
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set levels [list [[$via getBottomLayer] getRoutingLevel] \
          [[$via getTopLayer] getRoutingLevel]]
        lassign [$shape getViaXY] x y
        lappend shapes [list $levels [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
          via $via $x $y]
      } else {
        set layer [$shape getTechLayer]
        lappend shapes [list [list [$layer getRoutingLevel]] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] box $layer]
      }
    }
  }
  return $shapes
}

# The patches of metal in a wire, each {level x0 y0 x1 y1}. The decoder gives the point and layer
# that a patch hangs on; the patch's box, four offsets from that point, is read from the wire's
# own entries, where each patch is one opcode with three operands, in the decoder's order.
proc eco_route::rects {wire} {
  variable decoder
  set offsets {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      if {$i + 3 >= $count} {
        error "eco_route: a patch entry without its operands in the wire of\
          [[$wire getNet] getName]"
      }
      lappend offsets [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  set rects {}
  set point {}
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op == $::odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      if {[llength $rects] >= [llength $offsets] || [llength $point] != 2} {
        error "eco_route: a patch of [[$wire getNet] getName] not understood"
      }
      lassign $point x y
      lassign [lindex $offsets [llength $rects]] dx0 dy0 dx1 dy1
      lappend rects [list [[$decoder getLayer] getRoutingLevel] [expr {$x + $dx0}] \
        [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
    }
  }
  if {[llength $rects] != [llength $offsets]} {
    error "eco_route: [llength $offsets] patch entries and [llength $rects] decoded patches in\
      the wire of [[$wire getNet] getName]"
  }
  return $rects
}

# The patches of a wire that an earlier copy of it did not have, each {{level} x0 y0 x1 y1} as in
# the list of a net's shapes.
proc eco_route::new_rects {before_wire after_wire} {
  set before [dict create]
  foreach rect [rects $before_wire] {
    dict incr before $rect
  }
  set added {}
  foreach rect [rects $after_wire] {
    if {[dict exists $before $rect] && [dict get $before $rect] > 0} {
      dict incr before $rect -1
      continue
    }
    lappend added [list [list [lindex $rect 0]] {*}[lrange $rect 1 4]]
  }
  return $added
}

# A zone: boxes by routing level in buckets.
proc eco_route::zone_add {zone_name level x0 y0 x1 y1} {
  variable bucket
  upvar $zone_name zone
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      dict lappend zone "$level $bx $by" [list $x0 $y0 $x1 $y1]
    }
  }
}

# Does a box on a level meet the zone?
proc eco_route::zone_meets {zone level x0 y0 x1 y1} {
  variable bucket
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      if {![dict exists $zone "$level $bx $by"]} {
        continue
      }
      foreach box [dict get $zone "$level $bx $by"] {
        lassign $box zx0 zy0 zx1 zy1
        if {$x0 <= $zx1 && $zx0 <= $x1 && $y0 <= $zy1 && $zy0 <= $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

# Does the zone hold a point on a level?
proc eco_route::zone_holds {zone level x y} {
  variable bucket
  set key "$level [expr {$x / $bucket}] [expr {$y / $bucket}]"
  if {![dict exists $zone $key]} {
    return 0
  }
  foreach box [dict get $zone $key] {
    lassign $box zx0 zy0 zx1 zy1
    if {$zx0 <= $x && $x <= $zx1 && $zy0 <= $y && $y <= $zy1} {
      return 1
    }
  }
  return 0
}

# Is a box on a level inside the zone? Its centre line is sampled every step.
proc eco_route::zone_covers {zone level x0 y0 x1 y1 step} {
  if {$x1 - $x0 >= $y1 - $y0} {
    set y [expr {($y0 + $y1) / 2}]
    for {set x $x0} {1} {incr x $step} {
      if {$x > $x1} {
        set x $x1
      }
      if {![zone_holds $zone $level $x $y]} {
        return 0
      }
      if {$x == $x1} {
        return 1
      }
    }
  }
  set x [expr {($x0 + $x1) / 2}]
  for {set y $y0} {1} {incr y $step} {
    if {$y > $y1} {
      set y $y1
    }
    if {![zone_holds $zone $level $x $y]} {
      return 0
    }
    if {$y == $y1} {
      return 1
    }
  }
}

# The router's markers, each a list {type nets insts layer}. A line of the report that is not
# understood stops the stage.
proc eco_route::read_markers {file_name} {
  set markers {}
  if {![file exists $file_name]} {
    return $markers
  }
  set report [open $file_name]
  set type ""
  foreach line [split [read $report] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> found]} {
      set type [string trim $found]
      set nets {}
      set insts {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        } elseif {[string match inst:* $source]} {
          lappend insts [string range $source 5 end]
        } elseif {![string match obs:* $source] && ![string match iterm:* $source] && \
                    ![string match bterm:* $source] && $source ne "PIN/OBS"} {
          close $report
          error "eco_route: source '$source' not understood in $file_name"
        }
      }
    } elseif {[regexp {^\s*bbox = .* on Layer (\S+)} $line -> layer]} {
      if {$type eq ""} {
        close $report
        error "eco_route: a marker without type in $file_name"
      }
      lappend markers [list $type $nets $insts $layer]
      set type ""
    } elseif {[string trim $line] ne ""} {
      close $report
      error "eco_route: line not understood in $file_name: $line"
    }
  }
  close $report
  return $markers
}

proc eco_route::restore_guides {net entries} {
  foreach entry $entries {
    lassign $entry layer via_layer x0 y0 x1 y1 congested jumper connected
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] \
      $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
}

proc eco_route::save_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}

# Boxes {level x0 y0 x1 y1} from a file of lines "level x0 y0 x1 y1 [net]" in database units;
# lines that start with # are notes. A line not understood stops the stage.
proc eco_route::read_boxes {file_name} {
  set boxes {}
  set listing [open $file_name]
  while {[gets $listing line] >= 0} {
    if {[string match "#*" [string trim $line]]} {
      continue
    }
    if {![regexp {^\s*(\d+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)( \S+)?\s*$} $line -> level x0 y0 x1 y1]} {
      close $listing
      error "eco_route: line not understood in $file_name: $line"
    }
    lappend boxes [list $level $x0 $y0 $x1 $y1]
  }
  close $listing
  return $boxes
}

# The zone around a box on a routing level: the box grown by a distance, on that level and the
# next one up or down.
proc eco_route::zone_around {zone_name level x0 y0 x1 y1 distance} {
  upvar $zone_name zone
  foreach near [list [expr {$level - 1}] $level [expr {$level + 1}]] {
    zone_add zone $near [expr {$x0 - $distance}] [expr {$y0 - $distance}] \
      [expr {$x1 + $distance}] [expr {$y1 + $distance}]
  }
}

# The inner zone of a set of nets: their guides and the extra boxes grown by reach.
proc eco_route::inner_zone {block names extra reach} {
  set inner [dict create]
  foreach name $names {
    foreach guide [[$block findNet $name] getGuides] {
      set box [$guide getBox]
      zone_around inner [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] \
        [$box yMax] $reach
    }
  }
  foreach box $extra {
    zone_around inner {*}$box $reach
  }
  return $inner
}

# The shapes ({levels x0 y0 x1 y1 ...}) of a net that the inner zone does not cover, each
# {level x0 y0 x1 y1 net}.
proc eco_route::off_zone {shapes name inner check} {
  set off {}
  foreach shape $shapes {
    lassign $shape levels x0 y0 x1 y1
    foreach level $levels {
      if {![zone_covers $inner $level $x0 $y0 $x1 $y1 [expr {$check / 2}]]} {
        lappend off [list $level $x0 $y0 $x1 $y1 $name]
        break
      }
    }
  }
  return $off
}

# The shapes of the named nets that the inner zone does not cover, each {level x0 y0 x1 y1 net}.
proc eco_route::off_zone_shapes {block names inner check} {
  set off {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    lappend off {*}[off_zone [shapes $net] $name $inner $check]
  }
  return $off
}

# Route the nets named in to_route (a dict of names), with the new cells named in new_cells (a
# dict), keeping all others. margin and check are in database units. extra is a list of boxes
# {level x0 y0 x1 y1} that count as guides for the zone: where an earlier route of the same nets
# left its guides. The router's markers go to report_prefix.rpt, and the routed shapes off the
# zone to report_prefix_off_zone.txt. Returns a dict: kept_markers, eco_markers (0 when done),
# off_zone, exposed (special nets beside routed shapes off the zone; none when done), changed (kept
# nets that the router changed), and beside, the nets of the markers at routed nets or new cells.
proc eco_route::route {block to_route new_cells report_prefix end_iter margin check {extra {}}} {
  variable bucket [expr {4 * $margin}]
  set saved_guides [dict create]
  set start_count [dict create]
  set current $to_route
  # the nets to route: guides on, wire off; the zone around their guides and the extra boxes
  set zone [dict create]
  foreach name [dict keys $current] {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] == 0} {
      error "eco_route: net $name is to be routed and has no route guides"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      zone_around zone [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] \
        [$box yMax] $margin
    }
  }
  foreach box $extra {
    zone_around zone {*}$box $margin
  }
  set inner [inner_zone $block [dict keys $current] $extra [expr {$margin - $check}]]

  # every other net keeps its wire and loses its guides; far from the zone it is special
  set near_count 0
  set ordinary_wire [dict create]
  set start_length [dict create]
  set special {}
  set special_wire [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {[dict exists $current $name]} {
      continue
    }
    set shapes [shapes $net]
    dict set start_count $name [shape_list $shapes]
    dict set start_length $name [[$net getWire] length]
    dict set saved_guides $name [save_guides $net]
    $net clearGuides
    # A clock net near the routes is an ordinary net too. Held as special, it was checked only as
    # a supply wire: r19's sign-off found two M3 corner spacing markers between a routed via and
    # a clock net's via. As an ordinary net without guides, the router's check marks its own pins
    # on M1 (a routed gcd of the platform), which it cannot mend: those markers are between kept
    # nets and start cells, and its patches go with the copy of the wire.
    set near 0
    foreach shape $shapes {
      lassign $shape levels x0 y0 x1 y1
      foreach level $levels {
        if {[zone_meets $zone $level $x0 $y0 $x1 $y1]} {
          set near 1
          break
        }
      }
      if {$near} {
        break
      }
    }
    if {$near} {
      # The router writes the wire of every ordinary net again, and adds patches of metal to kept
      # nets where it tries to mend markers between them (r18: 1,587 patches on 1,316 kept nets,
      # which the path shapes do not show; in sign-off they made corner spacing markers and a
      # short). The net routes with a copy of its wire and gets its own wire back afterwards.
      incr near_count
      set original [$net getWire]
      $original detach
      [odb::dbWire_create $net] append $original
      dict set ordinary_wire $name $original
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 5] eq "via"} {
        lassign $shape levels x0 y0 x1 y1 kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape levels x0 y0 x1 y1 kind layer
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      }
    }
    $net setSpecial
    lappend special $net
    dict set special_wire $name [$net getWire]
    [$net getWire] detach
  }

  # Access points left in the database crashed the router's write-back (r16, third attempt),
  # and taking them as they are took the route past 43 GB (fourth attempt): pin access runs anew.
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }
  puts "eco route: routes [dict size $current] nets; keeps $near_count ordinary\
    nets near them and [llength $special] special nets"
  set report ${report_prefix}.rpt
  file delete $report
  detailed_route -output_drc $report -droute_end_iter $end_iter -verbose 1 \
    -drc_report_iter_step 4

  # the special nets back as they were
  foreach net $special {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "eco_route: the router gave kept net [$net getName] a wire"
    }
    [dict get $special_wire [$net getName]] attach $net
  }

  # The ordinary kept nets back as they were, but for two kinds of net, which keep the router's
  # wire and count as routed: a net whose path shapes the router changed, and a net to which the
  # router added a patch of metal within the check distance of a routed shape on its level. r19
  # gave every patched net its own wire back, and sign-off found an M2 corner spacing violation
  # where the router had patched a kept net beside a routed one. The shapes that such a net gains
  # are checked with the routed shapes below.
  set routed_zone [dict create]
  foreach name [dict keys $current] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [shapes $net] {
      lassign $shape levels x0 y0 x1 y1
      foreach level $levels {
        zone_add routed_zone $level [expr {$x0 - $check}] [expr {$y0 - $check}] \
          [expr {$x1 + $check}] [expr {$y1 + $check}]
      }
    }
  }
  set patched 0
  set rewired 0
  set patch_kept 0
  set gained [dict create]
  dict for {name original} $ordinary_wire {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "eco_route: the router took the wire of kept net $name"
    }
    set now [shapes $net]
    if {[shape_list $now] ne [dict get $start_count $name]} {
      incr rewired
      set before [dict create]
      foreach shape [dict get $start_count $name] {
        dict set before $shape 1
      }
      set new_shapes {}
      foreach shape $now {
        if {![dict exists $before [lrange $shape 0 4]]} {
          lappend new_shapes $shape
        }
      }
      lappend new_shapes {*}[new_rects $original $wire]
      dict set gained $name $new_shapes
      odb::dbWire_destroy $original
      continue
    }
    if {[$wire length] != [$original length]} {
      incr patched
      set new_rects [new_rects $original $wire]
      set beside 0
      foreach rect $new_rects {
        lassign $rect levels x0 y0 x1 y1
        if {[zone_meets $routed_zone [lindex $levels 0] $x0 $y0 $x1 $y1]} {
          set beside 1
        }
      }
      if {$beside} {
        incr patch_kept
        puts "eco route: kept net $name keeps the router's wire, patched beside a routed shape:\
          $new_rects"
        dict set gained $name $new_rects
        odb::dbWire_destroy $original
        continue
      }
    }
    odb::dbWire_destroy $wire
    $original attach $net
  }
  puts "eco route: [expr {[dict size $ordinary_wire] - $rewired - $patch_kept}] ordinary kept\
    nets given back their own wires; $patched had patches or other entries from the router,\
    $patch_kept of them patched beside a routed shape; $rewired had their path shapes changed;\
    [dict size $gained] keep the router's wire"

  # Every routed shape within the margin less the check distance of the guides stands the check
  # distance from any special wire. The router leaves the guides where it mends a marker, so each
  # shape off that zone is looked at: a special wire within the check distance of it, on its
  # layer or the next, is a neighbour whose rules the router did not check.
  set off_shapes [off_zone_shapes $block [dict keys $current] $inner $check]
  dict for {name new_shapes} $gained {
    lappend off_shapes {*}[off_zone $new_shapes $name $inner $check]
  }
  set off_zone [llength $off_shapes]
  set outside [dict create]
  set listing [open ${report_prefix}_off_zone.txt w]
  puts $listing "# routed shapes off the zone: routing level, box in database units, net"
  foreach shape $off_shapes {
    puts $listing $shape
    zone_around outside {*}[lrange $shape 0 4] $check
  }
  close $listing
  set exposed {}
  if {$off_zone} {
    foreach net $special {
      foreach shape [shapes $net] {
        lassign $shape levels x0 y0 x1 y1
        set hit 0
        foreach level $levels {
          if {[zone_meets $outside $level $x0 $y0 $x1 $y1]} {
            set hit 1
          }
        }
        if {$hit} {
          lappend exposed [$net getName]
          puts "eco route: special wire beside a routed shape off the zone: [$net getName],\
            levels $levels, ($x0 $y0) ($x1 $y1)"
          break
        }
      }
    }
  }

  # sort the markers
  set eco_markers {}
  set kept_markers {}
  set next [dict create]
  foreach marker [read_markers $report] {
    lassign $marker type nets insts layer
    set eco 0
    foreach name $nets {
      if {[dict exists $current $name]} {
        set eco 1
      }
    }
    foreach name $insts {
      if {[dict exists $new_cells $name]} {
        set eco 1
      }
    }
    if {!$eco} {
      lappend kept_markers $marker
      continue
    }
    lappend eco_markers $marker
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![dict exists $current $name] && ![$net isSpecial] && \
          [$net getSigType] ni {POWER GROUND}} {
        dict set next $name 1
      }
    }
  }
  puts "eco route: leaves [llength $eco_markers] markers at routed nets or new\
    cells, [llength $kept_markers] between kept nets and start cells alone, $off_zone routed\
    shapes off the zone, [llength $exposed] special nets beside them"
  foreach marker $kept_markers {
    puts "eco route: kept: $marker"
  }
  foreach marker $eco_markers {
    puts "eco route: routed: $marker"
  }

  # guides back; every kept net has the shapes and the number of wire entries that it had (a
  # patch of the router adds entries but no path shape)
  foreach name [dict keys $saved_guides] {
    restore_guides [$block findNet $name] [dict get $saved_guides $name]
  }
  set changed {}
  dict for {name count} $start_count {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" || [shape_list [shapes $net]] ne $count || \
        [[$net getWire] length] != [dict get $start_length $name]} {
      lappend changed $name
    }
  }
  puts "eco route: [dict size $start_count] kept nets checked: [llength $changed] changed by the\
    router: $changed"
  return [dict create kept_markers [llength $kept_markers] eco_markers [llength $eco_markers] \
    off_zone $off_zone exposed $exposed changed $changed beside [dict keys $next]]
}

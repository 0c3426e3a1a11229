# Congestion map at global route

proc fail {message} {
  puts "congestion_map: $message"
  exit 1
}

# read the inputs
foreach name {CONGESTION_ODB CONGESTION_CSV CONGESTION_LABEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set odb $::env(CONGESTION_ODB)
set out $::env(CONGESTION_CSV)
if {![file isfile $odb]} {
  fail "$odb is missing"
}
set flow_scripts [file normalize [file join [file dirname [info script]] .. flow scripts]]
source $flow_scripts/settings.tcl
puts "congestion_map: reading $odb"
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDefUnits])}]

# Return the routing layers of a range such as M4-M7.
proc layer_range {range} {
  global tech
  set ends [split $range -]
  set levels {}
  foreach name [list [lindex $ends 0] [lindex $ends end]] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
      fail "$name in $range is not a routing layer"
    }
    lappend levels [$layer getRoutingLevel]
  }
  set names {}
  for {set level [lindex $levels 0]} {$level <= [lindex $levels 1]} {incr level} {
    lappend names [[$tech findRoutingLayer $level] getName]
  }
  return $names
}
set layers [layer_range $signal_routing_layers]

# take the layer adjustments from the global-route stage
set stage_file $flow_scripts/global_route.tcl
if {![file isfile $stage_file]} {
  fail "$stage_file is missing"
}
set channel [open $stage_file]
set stage_text [read $channel]
close $channel
set settings [regexp -all -inline -line \
  {^\s*set_global_routing_layer_adjustment\s+(\S+)\s+(\S+)} $stage_text]
if {[llength $settings] == 0} {
  fail "$stage_file sets no layer adjustment"
}
foreach name $layers {
  dict set adjustment $name 0.0
}
foreach {line range value} $settings {
  foreach name [layer_range $range] {
    dict set adjustment $name $value
  }
}

# read the router's gcell grid
# global_route stores per gcell the raw track count of each layer as capacity, and as usage its
# demand plus the tracks that it took off for the adjustments, macros and supply wires. The free
# tracks are therefore exact, while demand and the derated capacity cannot be told apart there.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  fail "$odb holds no gcell grid, so it has not been global-routed"
}
set die [$block getDieArea]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set rows [llength $grid_y]
if {$columns < 2 || $rows < 2} {
  fail "the gcell grid has $columns x $rows gcells"
}
puts "congestion_map: $columns x $rows gcells of\
  [format %.3f [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / $dbu}]] um, layers $layers"

# count the guide demand on gcell boundaries
# A guide that spans n gcells along its layer uses one track on each of the n-1 boundaries inside
# it. The track is booked to the gcell west or south of the boundary, as the router books its
# edges, so a guide within one gcell (a via or pin access) adds nothing.
foreach name $layers {
  dict set horizontal $name [expr {[[$tech findLayer $name] getDirection] eq "HORIZONTAL"}]
}
set net_count [dict create]
set guide_count 0
set skipped [dict create]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  dict incr net_count $type
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {![dict exists $horizontal $name]} {
      dict incr skipped $name
      continue
    }
    incr guide_count
    set box [$guide getBox]
    set x0 [lsearch -integer -sorted -bisect $grid_x [$box xMin]]
    set x1 [lsearch -integer -sorted -bisect $grid_x [expr {[$box xMax] - 1}]]
    set y0 [lsearch -integer -sorted -bisect $grid_y [$box yMin]]
    set y1 [lsearch -integer -sorted -bisect $grid_y [expr {[$box yMax] - 1}]]
    if {[dict get $horizontal $name]} {
      for {set j $y0} {$j <= $y1} {incr j} {
        for {set i $x0} {$i < $x1} {incr i} {
          incr demand($name,$i,$j)
        }
      }
    } else {
      for {set i $x0} {$i <= $x1} {incr i} {
        for {set j $y0} {$j < $y1} {incr j} {
          incr demand($name,$i,$j)
        }
      }
    }
  }
}
if {$guide_count == 0} {
  fail "$odb holds no route guides on $layers"
}
puts "congestion_map: $guide_count guides on $layers of nets by type: $net_count"
puts "congestion_map: guides on other layers, not counted: $skipped"

# write the header
set stream [open $out w]
puts $stream "# Global-route congestion map, written by scripts/congestion_map.tcl"
puts $stream "# database: $::env(CONGESTION_LABEL)"
puts $stream [format "# die: %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $dbu}] \
  [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
puts $stream "# gcells: $columns $rows"
puts $stream "# layers: $layers"
set adjustment_text [join [lmap {name value} $adjustment {list $name $value}] {, }]
set first_layer [lindex $layers 0]
set last_layer [lindex $layers end]
foreach line [list \
    "demand: tracks that the route guides of every net but the supplies use on the gcell's east" \
    "boundary (horizontal layers) or north boundary (vertical layers). A guide across n gcells" \
    "uses one track on each of its n-1 inner boundaries, so a via or pin access within one gcell" \
    "counts nothing." \
    "capacity: the router's own free tracks on that boundary (gcell grid capacity less usage, as" \
    "global_route stored them) plus the demand. The router books the tracks that it takes off" \
    "for the layer adjustments ($adjustment_text)," \
    "macro obstructions and power rails and straps as usage, so the capacity is net of all three." \
    "not counted: layers outside $first_layer to $last_layer, vias, wire width beyond one track," \
    "and the east column (horizontal layers) and north row (vertical layers), which have no" \
    "boundary to cross and are written with demand 0 and capacity 0."] {
  puts $stream "# $line"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $stream [format "# macro: %s %.3f %.3f %.3f %.3f" [$inst getName] \
      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
      [expr {[$box yMax] / $dbu}]]
  }
}
puts $stream "x,y,layer,demand,capacity"

# write every gcell and layer
# The router's reduction (usage less demand) is checked against the reserve of the layer
# adjustment. A negative reduction means that the guides and the gcell grid come from
# different routes, and the map would be wrong.
set mismatched 0
foreach name $layers {
  set layer [$tech findLayer $name]
  set is_horizontal [dict get $horizontal $name]
  set keep [expr {1.0 - [dict get $adjustment $name]}]
  set total_demand 0
  set total_capacity 0
  set below_reserve 0
  set raw_tracks [dict create]
  for {set i 0} {$i < $columns} {incr i} {
    set x [format %.3f [expr {[lindex $grid_x $i] / $dbu}]]
    for {set j 0} {$j < $rows} {incr j} {
      set y [format %.3f [expr {[lindex $grid_y $j] / $dbu}]]
      if {($is_horizontal && $i == $columns - 1) || (!$is_horizontal && $j == $rows - 1)} {
        puts $stream "$x,$y,$name,0,0"
        continue
      }
      set used [expr {[info exists demand($name,$i,$j)] ? $demand($name,$i,$j) : 0}]
      set raw [expr {int([$grid getCapacity $layer $i $j])}]
      set free [expr {$raw - int([$grid getUsage $layer $i $j])}]
      set reduction [expr {$raw - $used - $free}]
      if {$reduction < 0} {
        incr mismatched
      }
      if {$reduction < $raw - int(floor($raw * $keep))} {
        incr below_reserve
      }
      dict incr raw_tracks $raw
      set capacity [expr {$used + $free}]
      incr total_demand $used
      incr total_capacity $capacity
      puts $stream "$x,$y,$name,$used,$capacity"
    }
  }
  set common [lindex [lsort -integer -stride 2 -index 1 -decreasing $raw_tracks] 0]
  puts [format "congestion_map: %s demand %d, capacity %d, usage %.2f%%; %d tracks a gcell, of\
    which the adjustment reserves %d, %d gcells with a smaller reduction" $name $total_demand \
    $total_capacity [expr {$total_capacity ? 100.0 * $total_demand / $total_capacity : 0.0}] \
    $common [expr {$common - int(floor($common * $keep))}] $below_reserve]
}
close $stream
if {$mismatched} {
  file delete $out
  fail "in $mismatched gcells the guides use more tracks than the router's gcell grid holds,\
    so the grid and the guides come from different routes"
}
puts "congestion_map: wrote $out"

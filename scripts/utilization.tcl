# Outline and utilization report

set report_name utilization
source [file join [file dirname [info script]] report_common.tcl]

set odb [input REPORT_ODB build/flow/final.odb]
need_file $odb
puts "$report_name: $odb against aspect $die_aspect and a core margin of $core_margin um"
read_db $odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# measure the die and core
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [$die dx]
set die_height [$die dy]
set core_width [$core dx]
set core_height [$core dy]
if {$die_width <= 0 || $die_height <= 0 || $core_width <= 0 || $core_height <= 0} {
  stop outline "die or core box is empty"
}
set die_area [expr {[um $die_width] * [um $die_height]}]
set core_area [expr {[um $core_width] * [um $core_height]}]
puts "INFO die_width_um [format %.3f [um $die_width]]"
puts "INFO die_height_um [format %.3f [um $die_height]]"
puts "INFO die_area_um2 [format %.2f $die_area]"
puts "INFO core_width_um [format %.3f [um $core_width]]"
puts "INFO core_height_um [format %.3f [um $core_height]]"
puts "INFO core_area_um2 [format %.2f $core_area]"

# find the row and track grid that the floorplan snaps the core to
set rows [$block getRows]
if {![llength $rows]} {
  stop outline "the database has no rows"
}
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set m4_pitch [[[$db getTech] findLayer M4] getPitch]
set height_grid [$site getHeight]
while {$height_grid % $m4_pitch} {
  incr height_grid [$site getHeight]
}

# check the outline
# The floorplan writes the die in microns to three decimals, so the die can miss the exact
# aspect by a few database units.
set margin [expr {round($core_margin * $dbu)}]
set rounding [expr {round(0.001 * $dbu) * (1 + $die_aspect)}]
set aspect_error [expr {abs($die_width - $die_aspect * $die_height)}]
result outline.wider [expr {$die_width > $die_height}] \
  "die [format %.3f [um $die_width]] um wide, [format %.3f [um $die_height]] um tall"
result outline.aspect [expr {$aspect_error <= $rounding}] \
  "die [format %.5f [expr {double($die_width) / $die_height}]]:1,\
  [format %.4f [um $aspect_error]] um\
  from $die_aspect:1 across the width, at most [format %.4f [um $rounding]]"
set on_grid [expr {$core_height % $height_grid == 0 && $core_width % $site_width == 0}]
result outline.core_grid $on_grid \
  "core height on the [format %.3f [um $height_grid]] um row and M4 grid, width on the\
  [format %.3f [um $site_width]] um site"

# The floorplan rounds the core height to the nearest grid step for the aspect, and the width to
# the site for the area.
set ideal_height [expr {sqrt(double($core_width) * $core_height / $die_aspect)}]
set height_error [expr {abs($core_height - $ideal_height)}]
set height_tolerance [expr {$height_grid / 2.0 + $site_width}]
result outline.core_aspect [expr {$height_error <= $height_tolerance}] \
  "core [format %.4f [expr {double($core_width) / $core_height}]]:1, height\
  [format %.3f [um $height_error]] um from $die_aspect:1 for its area, at most\
  [format %.3f [um $height_tolerance]]"
set west [expr {[$core xMin] - [$die xMin]}]
set south [expr {[$core yMin] - [$die yMin]}]
set east [expr {[$die xMax] - [$core xMax]}]
set north [expr {[$die yMax] - [$core yMax]}]
result outline.margins [expr {$west == $margin && $south == $margin && $east >= $margin && \
  $north >= $margin}] "core margins west [format %.3f [um $west]], south [format %.3f [um $south]],\
  east [format %.3f [um $east]], north [format %.3f [um $north]] um"

# sum the cells, taps and macros over the core
# Cells are standard cells with a signal pin, and taps are well taps, as sign-off counts them.
# Fill and decap are left out.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![string match CORE* [$master getType]]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" && [$inst isPlaced]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  }
}
if {$cells == 0} {
  stop cells "the database holds no standard cell"
}
set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts "INFO cells $cells, [format %.2f $cell_area] um2"
puts "INFO taps $taps, [format %.2f $tap_area] um2"
puts "INFO macros $macros, [format %.2f $macro_area] um2"
puts "INFO utilization_pct [format %.2f $utilization], cells, taps and macros over the core"

finish

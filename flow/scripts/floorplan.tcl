# Toulonet-PUD floorplan

source [file join [file dirname [info script]] common.tcl]
read_db $::env(SYNTH_ODB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sum the synthesized area and count cells by Vt
set cell_count 0
set sequential_count 0
foreach vt $vt_order {
  set vt_count($vt) 0
}
set cell_area 0.0
set macro_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential]} {
      incr sequential_count
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
      incr vt_count($vt)
    }
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
puts "floorplan: $cell_count cells ($sequential_count sequential), [format %.1f $cell_area] um2,\
  $macro_count macros, [format %.1f $macro_area] um2"

# find the row and track grid
# The core height is snapped to the common multiple of the row height and the M4 pitch.
foreach lib [$db getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getClass] eq "CORE"} {
      set site $candidate
    }
  }
}
set row_height [$site getHeight]
set site_width [$site getWidth]
set m4_pitch [[[$db getTech] findLayer M4] getPitch]
set height_grid $row_height
while {$height_grid % $m4_pitch} {
  incr height_grid $row_height
}
set width_grid $site_width

# size the outline
# The core height goes on that grid and the core width follows from the utilization. The die
# margin then grows at the north or east edge, whichever brings the outline to 1.6:1.
set margin [expr {round($core_margin * $dbu)}]
set core_height [expr {round(sqrt($core_area / $die_aspect) * $dbu / $height_grid) * $height_grid}]
set core_width [expr {round($core_area * $dbu * $dbu / $core_height / $width_grid) * $width_grid}]

# Hold the core at its frozen size.
# The outline was fixed at RTL freeze, where 116,886 synthesized cells and 10 macros at 46% gave
# this core and the die of 259.2 x 162.0 um around it. Later netlists only change the
# utilization, which is reported below.
set frozen_width 251.370
set frozen_height 157.680
puts "floorplan: the utilization rule gives a core of [expr {$core_width / double($dbu)}] x\
  [expr {$core_height / double($dbu)}] um, frozen at $frozen_width x $frozen_height um"
set core_width [expr {round($frozen_width * $dbu)}]
set core_height [expr {round($frozen_height * $dbu)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
if {$die_width > $die_aspect * $die_height} {
  set die_height [expr {round($die_width / $die_aspect)}]
} else {
  set die_width [expr {round($die_aspect * $die_height)}]
}

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $margin] [um $margin] [um [expr {$margin + $core_width}]] \
    [um [expr {$margin + $core_height}]]]
source $platform_dir/openRoad/make_tracks.tcl

# write the numbers used
set utilization [expr {($cell_area + $macro_area) * $dbu * $dbu / (double($core_width) * $core_height)}]
set report [open $flow_dir/reports/floorplan.rpt w]
puts $report "synthesized_cells $cell_count"
puts $report "sequential_cells $sequential_count"
foreach vt $vt_order {
  puts $report "cells_${vt}VT $vt_count($vt)"
}
puts $report "cell_area_um2 [format %.2f $cell_area]"
puts $report "macros $macro_count"
puts $report "macro_area_um2 [format %.2f $macro_area]"
puts $report "target_utilization $core_utilization"
puts $report "target_aspect $die_aspect"
puts $report "core_margin_um [um $margin]"
puts $report "height_grid_um [um $height_grid]"
puts $report "core_width_um [um $core_width]"
puts $report "core_height_um [um $core_height]"
puts $report "die_width_um [um $die_width]"
puts $report "die_height_um [um $die_height]"
puts $report "aspect [format %.4f [expr {double($die_width) / $die_height}]]"
puts $report "utilization [format %.4f $utilization]"
close $report
puts "floorplan: die [um $die_width] x [um $die_height] um, core [um $core_width] x\
  [um $core_height] um, utilization [format %.2f [expr {100 * $utilization}]]%"

source [file join [file dirname [info script]] pins.tcl]

write_db $flow_dir/2_1_floorplan.odb

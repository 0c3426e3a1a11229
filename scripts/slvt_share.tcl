# SLVT share report

set report_name slvt_share
source [file join [file dirname [info script]] report_common.tcl]
set max_share 32.0

set odb [input REPORT_ODB build/flow/final.odb]
need_file $odb
puts "$report_name: $odb"
puts "$report_name: cells are standard cells with a signal pin, as sign-off counts placed_cells,\
  so taps, fill, decap and macros are left out and tie cells are in"
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# count cells and area by Vt
foreach vt $vt_order {
  set count($vt) 0
  set area($vt) 0.0
}
set unknown {}
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt] || ![info exists count($vt)]} {
    lappend unknown [$master getName]
    continue
  }
  incr count($vt)
  set area($vt) [expr {$area($vt) + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unknown]} {
  stop cells "[llength $unknown] cells of no Vt in $vt_order, [lrange [lsort -unique $unknown] 0 3]"
}
set cells 0
set cell_area 0.0
foreach vt $vt_order {
  incr cells $count($vt)
  set cell_area [expr {$cell_area + $area($vt)}]
}
if {$cells == 0} {
  stop cells "the database holds no standard cell"
}
result cells.placed [expr {[llength $unplaced] == 0}] \
  "[llength $unplaced] of $cells cells unplaced [lrange $unplaced 0 2]"

# compare the SLVT share
foreach vt $vt_order {
  puts "INFO cells.$vt: $count($vt) cells, [format %.2f [expr {100.0 * $count($vt) / $cells}]]% of\
    $cells, [format %.1f $area($vt)] um2,\
    [format %.2f [expr {100 * $area($vt) / $cell_area}]]% of the area"
}
set share [expr {100.0 * $count(SL) / $cells}]
result slvt.share [expr {$share <= $max_share}] \
  "[format %.2f $share]% of $cells cells are SLVT, at most [format %.0f $max_share]%"

finish

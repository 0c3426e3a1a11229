# Pin order of the final database

set report_name pin_order
source [file join [file dirname [info script]] report_common.tcl]

set run [input RUN ""]
if {$run eq ""} {
  stop inputs "RUN must name the run that built the database, for example RUN=r10"
}
set odb [input REPORT_ODB build/flow/final.odb]
set table [input PIN_TABLE build/flow/reports/pin_order.tsv]
need_file $odb
puts "$report_name: run $run, database $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# find the edge and centre of every pin
# A signal pin must touch exactly one edge of the die. Supply pins lie over the block and are
# listed apart.
set rows {}
set supplies {}
set off_edge {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend off_edge "$name (no pin)"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [list $name [string tolower [$bterm getIoType]] $layer {*}$shape]
        continue
      }
      set edges {}
      if {[$box xMin] == [$die xMin]} {lappend edges west}
      if {[$box xMax] == [$die xMax]} {lappend edges east}
      if {[$box yMin] == [$die yMin]} {lappend edges south}
      if {[$box yMax] == [$die yMax]} {lappend edges north}
      if {[llength $edges] != 1} {
        lappend off_edge "$name ([llength $edges] edges)"
        continue
      }
      set edge [lindex $edges 0]
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set position [expr {$edge in {west east} ? $centre_y : $centre_x}]
      lappend rows [list $edge $position $name [string tolower [$bterm getIoType]] $layer {*}$shape]
    }
  }
}
result pins.edge [expr {[llength $off_edge] == 0}] \
  "[llength $off_edge] signal pins touch no edge or several [lrange $off_edge 0 4]"
puts "$report_name: [llength $rows] signal pin shapes, [llength $supplies] supply pin shapes"

# order each edge
# Every edge is listed in rising coordinate: north and south from west to east, east and west
# from south to north.
set ordered {}
foreach edge {north east south west} {
  set pins [lsearch -all -inline -index 0 $rows $edge]
  set pins [lsort -integer -index 1 $pins]
  puts "$report_name: $edge edge, [llength $pins] pins"
  set index 0
  foreach pin $pins {
    lappend ordered [list $index {*}$pin]
    incr index
  }
}

# compare the tracker bus heights
# tracker_out[i] must leave at the height of tracker_in[i], so that the merger's bus runs
# straight through. A difference below half the pin layer's track pitch keeps both bits on one
# routing track, and a swap of two bits moves each by a whole bus pitch, far beyond it.
foreach row $ordered {
  lassign $row index edge position name
  set at($name) [list $edge $position [lindex $row 5]]
}
set tracker_layer [lindex $at(tracker_in\[0\]) 2]
set tolerance [expr {[[[ord::get_db_tech] findLayer $tracker_layer] getPitch] / 2}]
set worst 0
set worst_bit 0
set mismatched {}
set misordered {}
set previous ""
for {set bit 0} {$bit < 256} {incr bit} {
  set west tracker_in\[$bit\]
  set east tracker_out\[$bit\]
  if {![info exists at($west)] || ![info exists at($east)]} {
    lappend mismatched "bit $bit has no pin on one side"
    continue
  }
  lassign $at($west) west_edge west_y west_layer
  lassign $at($east) east_edge east_y east_layer
  if {$west_edge ne "west" || $east_edge ne "east" || $west_layer ne $east_layer} {
    lappend mismatched "bit $bit on $west_edge $west_layer and $east_edge $east_layer"
    continue
  }
  set difference [expr {abs($west_y - $east_y)}]
  if {$difference > $worst} {
    set worst $difference
    set worst_bit $bit
  }
  if {$difference >= $tolerance} {
    lappend mismatched "bit $bit at [format %.3f [expr {$west_y / $dbu}]] and\
      [format %.3f [expr {$east_y / $dbu}]] um"
  }
  if {$previous ne "" && $west_y <= $previous} {
    lappend misordered $bit
  }
  set previous $west_y
}
set tracker_note "tracker_in\[i\] and tracker_out\[i\] at one height for 256 bits:\
  largest difference [format %.3f [expr {$worst / $dbu}]] um (bit $worst_bit), which must stay\
  below [format %.3f [expr {$tolerance / $dbu}]] um (half the $tracker_layer pitch)"
result tracker.height [expr {[llength $mismatched] == 0}] \
  "$tracker_note; [llength $mismatched] bits off [lrange $mismatched 0 3]"
result tracker.order [expr {[llength $misordered] == 0}] \
  "[llength $misordered] bits of tracker_in not north of the bit below [lrange $misordered 0 7]"

# write the table
# Coordinates are in microns from the south-west corner of the die.
file mkdir [file dirname $table]
set stream [open $table w]
puts $stream "# run $run"
puts $stream "# database [file tail $odb]"
set die_width [format %.3f [expr {[$die xMax] / $dbu}]]
set die_height [format %.3f [expr {[$die yMax] / $dbu}]]
puts $stream "# die $die_width $die_height"
puts $stream "# tracker_difference [format %.3f [expr {$worst / $dbu}]]"
puts $stream "# tracker_tolerance [format %.3f [expr {$tolerance / $dbu}]] $tracker_layer"
puts $stream "# failures $failures"
puts $stream "edge\tindex\tname\tdirection\tlayer\tx0\ty0\tx1\ty1\tposition"
foreach row $ordered {
  lassign $row index edge position name direction layer x0 y0 x1 y1
  set microns {}
  foreach value [list $x0 $y0 $x1 $y1 $position] {
    lappend microns [format %.3f [expr {$value / $dbu}]]
  }
  puts $stream [join [list $edge $index $name $direction $layer {*}$microns] "\t"]
}
set index 0
foreach row [lsort -index 3 -integer [lsort -index 0 $supplies]] {
  lassign $row name direction layer x0 y0 x1 y1
  set microns {}
  foreach value [list $x0 $y0 $x1 $y1 [expr {($x0 + $x1) / 2}]] {
    lappend microns [format %.3f [expr {$value / $dbu}]]
  }
  puts $stream [join [list supply $index $name $direction $layer {*}$microns] "\t"]
  incr index
}
close $stream
puts "$report_name: wrote $table"

finish

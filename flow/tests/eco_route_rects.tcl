# Toulonet-PUD: the ECO route's patches decoded from a database (eco_route::rects), one line a
# patch, "net level x0 y0 x1 y1" in database units, for def_rects.py to compare with its DEF.
# TEST_ODB is the database, TEST_RECTS the file to write.

source [file join [file dirname [info script]] .. scripts eco_route.tcl]

read_db $::env(TEST_ODB)
set block [ord::get_db_block]
set listing [open $::env(TEST_RECTS) w]
set count 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  foreach rect [eco_route::rects [$net getWire]] {
    puts $listing "[$net getName] $rect"
    incr count
  }
}
close $listing
puts "eco_route_rects: $count patches decoded"

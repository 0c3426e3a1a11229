# Toulonet-PUD macro placement

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/2_1_floorplan.odb

set geometry [floorplan_geometry]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1

# lane buffers, flush with the north edge at the west side of their slots
# Both macros keep their M4 pins on the west face of the LEF. MY turns that face east, into the
# slot's receiver, and keeps the M4 supply rails horizontal for the M5 straps above.
set lanes [find_macros $lane_macro {^g_lane\\?\[(\d+)\\?\]\.u_buffer\.u_macro$}]
if {[lsort -integer [dict keys $lanes]] ne {0 1 2 3 4 5 6 7}} {
  error "expected lane buffers 0 to 7, found [lsort -integer [dict keys $lanes]]"
}
lassign [dict get $geometry lane_size] lane_width lane_height
dict for {n inst} $lanes {
  set slot_x0 [lindex [lane_slot $geometry $n] 0]
  place_macro -macro_name [$inst getName] -orientation MY \
    -location [list [expr {$slot_x0 + $macro_keepout}] [expr {$core_y1 - $lane_height}]]
}

# cluster stores, upright and flush with the south edge, pin faces across the channel
# Arm 0 takes the west store and is mirrored, so that its pins face east.
set stores [find_macros $store_macro {^g_arm\\?\[(\d+)\\?\]\.u_store\.u_macro$}]
if {[lsort -integer [dict keys $stores]] ne {0 1}} {
  error "expected stores 0 and 1, found [lsort -integer [dict keys $stores]]"
}
place_macro -macro_name [[dict get $stores 0] getName] -orientation MY \
  -location [dict get $geometry west_store]
place_macro -macro_name [[dict get $stores 1] getName] -orientation R0 \
  -location [dict get $geometry east_store]

# report where each macro landed
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [concat [dict values $lanes] [dict values $stores]] {
  set box [$inst getBBox]
  puts [format "macros: %-32s %-3s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

write_db $flow_dir/2_2_macros.odb

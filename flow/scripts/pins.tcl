# Toulonet-PUD pin placement

set geometry [floorplan_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set pin_length 0.2

# Silence the note for every pin snapped to its track.
suppress_message PPL 70

# Place pins one pitch apart along an edge, from the start coordinate west to east or south
# to north.
proc place_pin_row {names edge start pitch} {
  global die_width die_height pin_length
  set position $start
  foreach name $names {
    switch $edge {
      north {place_pin -pin_name $name -layer M5 -location [list $position $die_height] \
        -pin_size [list 0.024 $pin_length] -force_to_die_boundary}
      south {place_pin -pin_name $name -layer M5 -location [list $position 0] \
        -pin_size [list 0.024 $pin_length] -force_to_die_boundary}
      west {place_pin -pin_name $name -layer M4 -location [list 0 $position] \
        -pin_size [list $pin_length 0.024] -force_to_die_boundary}
      east {place_pin -pin_name $name -layer M4 -location [list $die_width $position] \
        -pin_size [list $pin_length 0.024] -force_to_die_boundary}
    }
    set position [expr {$position + $pitch}]
  }
  return $position
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# lane ports, in the free part of each lane slot beside its buffer
# The clock and reset pins sit in the middle of the lane's group, next to its clock multiplexer.
# A group wider than the free part moves west over the buffer's keep-out, never out of its slot.
lassign [dict get $geometry lane_size] lane_width lane_height
for {set n 0} {$n < 8} {incr n} {
  lassign [lane_slot $geometry $n] slot_x0 slot_x1
  set data [bus rx${n}_data 32]
  set names [concat [lrange $data 0 15] clk_rx$n rst_rx${n}_n [lrange $data 16 31]]
  set free_x0 [expr {$slot_x0 + 2 * $macro_keepout + $lane_width}]
  set span [expr {([llength $names] - 1) * $lane_pin_pitch}]
  set start [expr {min(($free_x0 + $slot_x1 - $span) / 2.0, $slot_x1 - $lane_pin_pitch - $span)}]
  if {$start < $slot_x0 + $lane_pin_pitch} {
    error "lane $n pins ([format %.2f $span] um) do not fit in their slot"
  }
  place_pin_row $names north $start $lane_pin_pitch
}

# east edge from the south: readout beside the store channel, the tracker bus, then the trigger
# word, all at one pitch, the widest on the M4 grid that fits the edge
# The tracker bus takes the same heights on the west edge.
set readout_names [concat [bus readout_data 64] readout_valid readout_last readout_ready]
set trigger_names [concat trigger_valid [bus trigger_word 128]]
set east_count [expr {[llength $readout_names] + 256 + [llength $trigger_names]}]
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set edge_pitch [expr {floor(($die_height - 2 * $edge_pin_margin) / ($east_count - 1) \
  / $m4_pitch) * $m4_pitch}]
set tracker_start [place_pin_row $readout_names east $edge_pin_margin $edge_pitch]
set trigger_start [place_pin_row [bus tracker_out 256] east $tracker_start $edge_pitch]
place_pin_row [bus tracker_in 256] west $tracker_start $edge_pitch
place_pin_row $trigger_names east $trigger_start $edge_pitch
puts "pins: east and west pitch [format %.3f $edge_pitch] um"

# south centre: clock, resets and test controls with clk_core in the middle, scan data to the
# west, AXI4-Lite to the east
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
set centre [expr {($core_x0 + $core_x1) / 2.0}]
set control_names {scan_en test_mode clk_scan rst_core_n clk_core rst_cfg_n cfg_phase}
set control_start [expr {$centre - 4 * $south_pin_pitch}]
set scan_names [concat [bus scan_in 16] [bus scan_out 16]]
set scan_start [expr {$control_start - ([llength $scan_names] + 1) * $south_pin_pitch}]
set axi_names [concat [bus axi_awaddr 12] axi_awvalid axi_awready \
  [bus axi_wdata 32] [bus axi_wstrb 4] axi_wvalid axi_wready \
  [bus axi_bresp 2] axi_bvalid axi_bready \
  [bus axi_araddr 12] axi_arvalid axi_arready \
  [bus axi_rdata 32] [bus axi_rresp 2] axi_rvalid axi_rready]
place_pin_row $scan_names south $scan_start $south_pin_pitch
set axi_start [place_pin_row $control_names south $control_start $south_pin_pitch]
set axi_end [place_pin_row $axi_names south $axi_start $south_pin_pitch]

# accept port below the store channel, centred between the two pin faces
lassign [dict get $geometry channel] channel_x0 channel_x1
set accept_names [concat accept_valid [bus accept_crossing 12] accept_ready]
set accept_span [expr {([llength $accept_names] - 1) * $south_pin_pitch}]
set accept_start [expr {($channel_x0 + $channel_x1 - $accept_span) / 2.0}]
if {$axi_end > $accept_start} {
  error "AXI4-Lite pins reach the accept pins under the store channel"
}
place_pin_row $accept_names south $accept_start $south_pin_pitch

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}
puts "pins: [llength [$block getBTerms]] placed"

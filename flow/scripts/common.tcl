# Toulonet-PUD flow setup

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports

# Read the views of every Vt and of both macros at one corner, or at the slow and the fast
# corner together. The macros have only a typical view, which serves both.
proc read_libraries {{corners {slow}}} {
  global platform_dir vt_order lane_macro store_macro
  source $platform_dir/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set tag [dict get {slow SS fast FF} $corner]
    set corner_option {}
    if {[llength $corners] > 1} {
      set corner_option [list -corner $corner]
    }
    # Take the releases that the platform names. The kit ships a second SIMPLE RVT view at FF.
    foreach vt $vt_order {
      foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set files [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${release}.lib*]
        if {[llength $files] != 1} {
          error "expected one $group $vt Liberty file at $tag, found [llength $files]"
        }
        read_liberty {*}$corner_option [lindex $files 0]
      }
    }
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/$lane_macro.lib
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/$store_macro.lib
  }
}

# Read the constraints and the layer parasitics for timing-driven steps.
# A constraint that matches nothing is only a warning in OpenSTA, so it is caught here.
proc read_timing_setup {{corners {slow}} {sdc_files {}}} {
  global platform_dir dont_use_cells signal_routing_layers clock_routing_layers
  read_libraries $corners
  # The scan ports' functional budgets stand in a file of their own beside the mode's SDC.
  if {![llength $sdc_files]} {
    set sdc_files [list $::env(SDC_FILE) [file join [file dirname $::env(SDC_FILE)] scan_ports.sdc]]
  }
  foreach sdc_file $sdc_files {
    utl::teeStringBegin
    read_sdc $sdc_file
    set sdc_messages [utl::teeStringEnd]
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|no valid objects)} $sdc_messages]
    if {$unmatched} {
      error "$unmatched constraints in $sdc_file match nothing"
    }
  }

  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
  set_dont_use $dont_use_cells
}

# Free the test controls, in the flow only.
# Repair then buffers both nets, and the scan paths into SI get setup and hold repair at the
# functional clocks. Neither port is timed as data.
proc free_test_controls {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_false_path -from [get_ports {scan_en test_mode}]
}

# Stop on a cell whose supply pin is on no net.
proc check_supply_pins {} {
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  if {$floating} {
    error "$floating supply pins are on no net"
  }
}

# Return the macros of one master, keyed by the index parsed from the instance path.
proc find_macros {master_name pattern} {
  set macros [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp $pattern [$inst getName] -> index]} {
      error "macro [$inst getName] of $master_name does not match $pattern"
    }
    dict set macros $index $inst
  }
  return $macros
}

# Derive the bands, columns and lane slots from the core box.
# Lengths are in microns. Every script that places or checks macros and pins uses this.
proc floorplan_geometry {} {
  global store_channel output_strip macro_keepout lane_macro store_macro
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]

  set store [$db findMaster $store_macro]
  set store_width [expr {[$store getWidth] / double($dbu)}]
  set lane [$db findMaster $lane_macro]
  set lane_width [expr {[$lane getWidth] / double($dbu)}]
  set lane_height [expr {[$lane getHeight] / double($dbu)}]

  # Snap the east store and the slot width to a common multiple of the site width and the M5
  # pitch, counted from the core edge.
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set m5_pitch [[[$db getTech] findLayer M5] getPitch]
  set grid $site_width
  while {$grid % $m5_pitch} {
    incr grid $site_width
  }
  set grid [expr {$grid / double($dbu)}]

  # store column, east of centre, with the output strip between it and the east edge
  set east_store_x1 [expr {$core_x1 - $output_strip - $macro_keepout}]
  set east_store_x0 [expr {$core_x0 + floor(($east_store_x1 - $store_width - $core_x0) / $grid) * $grid}]
  set west_store_x1 [expr {$east_store_x0 - $store_channel}]
  set west_store_x0 [expr {$west_store_x1 - $store_width}]

  # lane band along the north edge, stopping short of the store column
  set band_x0 $core_x0
  set band_x1 [expr {$west_store_x0 - $macro_keepout}]
  set slot_width [expr {floor(($band_x1 - $band_x0) / 8.0 / $grid) * $grid}]

  return [dict create \
    core [list $core_x0 $core_y0 $core_x1 $core_y1] \
    lane_size [list $lane_width $lane_height] \
    west_store [list $west_store_x0 $core_y0] \
    east_store [list $east_store_x0 $core_y0] \
    channel [list $west_store_x1 $east_store_x0] \
    band [list $band_x0 $band_x1] \
    slot_width $slot_width]
}

# Return the west and east x of lane slot N.
proc lane_slot {geometry n} {
  set band_x0 [lindex [dict get $geometry band] 0]
  set slot_width [dict get $geometry slot_width]
  set x0 [expr {$band_x0 + $n * $slot_width}]
  return [list $x0 [expr {$x0 + $slot_width}]]
}

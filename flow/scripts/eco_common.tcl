# Toulonet-PUD procedures shared by the timing ECO's sessions

# Return the pins over the slew limit, from the timing report.
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} [string trim $line] -> pin]} {
      lappend pins $pin
    } elseif {[string match "*VIOLATED*" $line]} {
      error "cannot read the slew report line: $line"
    }
  }
  return $pins
}

# Return the drivers of the nets of a list of pin names, as a dict of instance name to database
# instance.
proc slew_drivers {pin_names} {
  set drivers [dict create]
  foreach pin_name $pin_names {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      error "cannot find the pin $pin_name over the slew limit"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      dict set drivers [$inst getName] $inst
    }
  }
  return $drivers
}

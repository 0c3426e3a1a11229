# Sign-off report setup

# Return an environment variable, or the default when it is unset or empty.
proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# print verdicts
set failures 0
proc result {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}
proc stop {item reason} {
  global report_name
  puts "FAIL $item: $reason"
  puts "$report_name: stopped, the report cannot be completed"
  exit 1
}
proc finish {} {
  global failures report_name
  if {$failures} {
    puts "$report_name: $failures item(s) failed"
    exit 1
  }
  puts "$report_name: every item is within its target"
  exit 0
}
proc need_file {path} {
  if {![file isfile $path]} {
    stop inputs "$path is missing"
  }
}

# read the flow settings and find the kit
set settings_file [input REPORT_SETTINGS flow/scripts/settings.tcl]
need_file $settings_file
source $settings_file
set platform_dir [input FLOW_HOME /opt/orfs/flow]/platforms/asap7

# Read the standard cells of every Vt and both macros at one corner.
# The kit holds two SIMPLE RVT views at FF, so each file is named by its release, as the
# flow's fast corner and the sign-off command name them. The macros have a typical view only.
proc read_corner {corner} {
  global platform_dir vt_order lane_macro store_macro
  if {![dict exists {slow SS fast FF} $corner]} {
    stop inputs "corner $corner is neither slow nor fast"
  }
  set process [dict get {slow SS fast FF} $corner]
  source $platform_dir/liberty_suppressions.tcl
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib
    SIMPLE 211120.lib.gz}
  foreach vt $vt_order {
    dict for {group release} $releases {
      set path $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release
      need_file $path
      read_liberty $path
    }
  }
  foreach macro [list $lane_macro $store_macro] {
    need_file $platform_dir/lib/NLDM/$macro.lib
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}

# Stop on a master with signal pins that no Liberty cell times.
proc check_liberty {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  set missing {}
  dict for {name master} $masters {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {$signals && [llength [get_lib_cells -quiet */$name]] == 0} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    stop liberty "[llength $missing] masters have no Liberty cell: [lrange $missing 0 4]"
  }
}

# Return the drivers that the SPEF leaves wholly or partly unannotated and whose nets have loads.
# A driver with no load, such as an unused macro output or a dummy clock load, has no wire to
# extract.
proc unannotated_loads {} {
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set text [utl::redirectStringEnd]
  set block [ord::get_db_block]
  set sections 0
  set expected 0
  set listed 0
  set missing {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
      incr sections
      incr expected $count
      continue
    }
    if {![regexp {^ +(\S+)$} $line -> name]} {
      continue
    }
    incr listed
    if {[regexp {^(.+)/([^/]+)$} $name -> inst_name term_name]} {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [set term [$inst findITerm $term_name]] eq "NULL"} {
        stop parasitics "cannot find the unannotated driver $name in the database"
      }
    } elseif {[set term [$block findBTerm $name]] eq "NULL"} {
      stop parasitics "cannot find the unannotated port $name in the database"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    if {$loads} {
      lappend missing $name
    }
  }
  if {$sections != 2 || $listed != $expected} {
    stop parasitics "report_parasitic_annotation listed $listed of $expected drivers\
      in $sections sections"
  }
  return $missing
}

# Read the database, one corner, the constraints and the parasitics, with clocks propagated.
# The tree counts as built before the SDC is read, so that its port references are taken
# after the tree as in sign-off. Placement estimates are taken only when asked for, and they
# fail the report.
proc read_timing {} {
  global report_name platform_dir
  set odb [input REPORT_ODB build/flow/final.odb]
  set corner [input REPORT_CORNER slow]
  set sdc [input REPORT_SDC constraints/func.sdc]
  set spef [input REPORT_SPEF build/flow/final_$corner.spef]
  set parasitics [input REPORT_PARASITICS spef]
  if {$parasitics ni {spef placement}} {
    stop inputs "REPORT_PARASITICS is $parasitics, expected spef or placement"
  }
  need_file $odb
  need_file $sdc
  if {$parasitics eq "spef"} {
    need_file $spef
  }

  puts "$report_name: $odb at the $corner corner, constraints $sdc"
  read_db $odb
  read_corner $corner
  check_liberty

  # read the constraints
  set ::clock_tree_built 1
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|no valid objects)} $messages]
  if {$unmatched} {
    stop constraints "$unmatched constraints in $sdc match nothing"
  }
  set_propagated_clock [all_clocks]

  # read or estimate the parasitics
  if {$parasitics eq "placement"} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    result parasitics 0 "placement estimate in place of an extracted SPEF, so this run cannot pass"
  } else {
    puts "$report_name: reading $spef"
    utl::teeStringBegin
    read_spef $spef
    set messages [utl::teeStringEnd]
    set warnings [regexp -all -line {^\[(WARNING|ERROR) } $messages]
    if {$warnings} {
      stop parasitics "read_spef gave $warnings warnings or errors on $spef"
    }
    set missing [unannotated_loads]
    result parasitics [expr {[llength $missing] == 0}] \
      "$spef, [llength $missing] drivers of loaded nets without parasitics\
      [lrange $missing 0 2]"
  }
  puts "$report_name: updating timing"
  sta::find_timing
}

# Return the late clock arrival at a pin as a dict from {clock edge} to seconds, less the ideal
# time of that clock edge, for each clock that reaches the pin on the given transition.
proc clock_arrivals {pin transition} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark]} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    set key [list $clock $edge]
    if {![dict exists $found $key] || $time > [dict get $found $key]} {
      dict set found $key $time
    }
  }
  $paths finish
  return $found
}

# Return picoseconds from seconds, for printing.
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

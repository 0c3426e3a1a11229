# Toulonet-PUD corner loading for the final reports and views

set project_dir [file normalize [file join [file dirname [info script]] .. ..]]

# Stop on a loaded net without parasitics.
# Unused inputs and macro outputs drive no load, so they have no parasitics and are passed over.
proc check_annotation {} {
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::teeStringEnd]
  set headings [regexp -all -line {^Found \d+ (partially )?unannotated drivers\.$} $annotation]
  if {$headings != 2} {
    error "cannot read the parasitic annotation report"
  }
  set block [ord::get_db_block]
  set missing 0
  set unloaded 0
  foreach line [split $annotation "\n"] {
    if {[string match "Found *" $line] || [string trim $line] eq ""} {
      continue
    }
    set name [string trim $line]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
      set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    } else {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "cannot find the unannotated driver $name"
      }
      set net [$pin net]
      set loads 0
      if {$net ne "NULL"} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      }
    }
    if {$loads} {
      incr missing
      if {$missing <= 20} {
        puts "parasitics: $name drives $loads pins without parasitics"
      }
    } else {
      incr unloaded
    }
  }
  puts "parasitics: $unloaded unloaded drivers have none"
  if {$missing} {
    error "$missing loaded drivers lack parasitics"
  }
}

# Load the final database with one corner, its parasitics and one mode's constraint files.
# The clocks are propagated, so the SDC's port budgets count from the built tree.
proc load_final {corner sdc_files} {
  global flow_dir
  read_db $flow_dir/final.odb
  read_libraries $corner
  set spef_file $flow_dir/final_$corner.spef
  read_spef $spef_file
  set ::clock_tree_built 1
  foreach sdc_file $sdc_files {
    read_sdc $sdc_file
  }
  set_propagated_clock [all_clocks]

  # Read the parasitics again, because a load that the SDC sets after the first reading is timed
  # against the reduced nets until then.
  read_spef $spef_file
  check_annotation
}

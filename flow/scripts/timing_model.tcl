# Toulonet-PUD Liberty view

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corner.tcl]
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
file mkdir $flow_dir/views $flow_dir/timing_model

# Copy the mode's SDC without set_driving_cell.
# write_timing_model counts the driving cell into every arc, so the view would carry the input
# driver twice at the top level and read hold about 25 ps better than flat timing.
set sdc_in [open [file join $project_dir constraints $mode.sdc]]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
set dropped 0
set continued 0
foreach line [split $sdc_text "\n"] {
  if {$continued || [regexp {^\s*set_driving_cell\s} $line]} {
    set continued [regexp {\\$} $line]
    incr dropped
    continue
  }
  lappend kept $line
}
if {!$dropped} {
  error "found no set_driving_cell in $mode.sdc"
}
set sdc_file $flow_dir/timing_model/${mode}_undriven.sdc
set sdc_out [open $sdc_file w]
puts -nonewline $sdc_out [join $kept "\n"]
close $sdc_out
puts "timing model: left set_driving_cell out of $sdc_file ($dropped lines)"

# Load one corner alone.
# With both corners in one session, the fast view gets the slow corner's clock-to-output, which
# hides hold misses at the top level.
set sdc_files [list $sdc_file]
if {$mode eq "func"} {
  lappend sdc_files [file join $project_dir constraints scan_ports.sdc]
}
load_final $corner $sdc_files

# write the shift view
set library toulonet_pud_${mode}_${corner}
set view $flow_dir/views/$library.lib
if {$mode ne "func"} {
  write_timing_model -library_name $library -cell_name toulonet_pud $view
  puts "timing model: wrote $view"
  exit
}

# Return the ports whose timing tags carry the given clock.
proc clocked_ports {clock_name} {
  sta::find_timing
  set found {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set clocked 0
    foreach vertex [[sta::get_port_pin_error port $port] vertices] {
      foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp {^\S+ \S+ \S+ (\S+) [v^] } [$path tag] -> clock] && $clock eq $clock_name} {
            set clocked 1
          }
        }
        $paths finish
      }
    }
    if {$clocked} {
      lappend found [get_full_name $port]
    }
  }
  return $found
}

# Return the opening less the closing braces of a line.
proc brace_balance {line} {
  return [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
}

# Return the lines of each pin group of a Liberty cell, keyed by pin name.
proc pin_groups {lines} {
  set groups [dict create]
  set name ""
  foreach line $lines {
    if {$name eq "" && [regexp {^\s*pin\("([^"]+)"\) \{$} $line -> name]} {
      set depth 0
      set group {}
    }
    if {$name ne ""} {
      lappend group $line
      incr depth [brace_balance $line]
      if {$depth == 0} {
        dict set groups $name $group
        set name ""
      }
    }
  }
  return $groups
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}

# Write the view with the SDC's clocks.
# write_timing_model refers each arc to a port that defines the clock of the arc. clk_cfg is
# generated on an inner pin, so this view leaves its ports without arcs.
set clock_view $flow_dir/timing_model/${library}_clocks.lib
write_timing_model -library_name $library -cell_name toulonet_pud $clock_view

# find the clk_cfg ports
set cfg_ports [clocked_ports clk_cfg]
if {![llength $cfg_ports]} {
  error "found no port timed on clk_cfg"
}
puts "timing model: [llength $cfg_ports] ports timed on clk_cfg"

# Write the view again with clk_cfg also defined from the clk_core pin.
# The added clock follows the clk_cfg tree from the divider buffer, so its arcs count through the
# divider from the clk_core edge that raises clk_cfg. Its propagation stops at the clk_core pin,
# so that no clk_core register takes it. The clk_core pin then holds two clocks and loses its
# clock tree path arcs, so only the clk_cfg ports are taken from this view.
set cfg_sources [get_property [get_clocks clk_cfg] sources]
create_generated_clock -name clk_cfg_at_core -source [get_ports clk_core] -master_clock clk_core \
  -divide_by 2 -add [concat $cfg_sources [get_ports clk_core]]
set_sense -type clock -stop_propagation -clocks clk_cfg_at_core [get_ports clk_core]
set_propagated_clock [get_clocks clk_cfg_at_core]

# Read the parasitics again before the second view.
# In a session that has already timed the design, write_timing_model gives output arcs up to
# 14 ps later than in a fresh one. The fresh values agree with flat timing within a few ps.
read_spef $flow_dir/final_$corner.spef
set core_view $flow_dir/timing_model/${library}_core.lib
write_timing_model -library_name $library -cell_name toulonet_pud $core_view

# Take the clk_cfg ports' pin groups from the second view.
# A port without an arc there must reach no register, as an ignored address bit does.
set core_groups [pin_groups [read_lines $core_view]]
set merged {}
set name ""
set untimed {}
foreach line [read_lines $clock_view] {
  if {$name eq "" && [regexp {^\s*pin\("([^"]+)"\) \{$} $line -> name] && $name in $cfg_ports} {
    if {![dict exists $core_groups $name]} {
      error "$core_view has no pin $name"
    }
    set group [dict get $core_groups $name]
    if {![string match {*related_pin : "clk_core";*} [join $group]]} {
      lappend untimed $name
    }
    lappend merged {*}$group
    set depth 0
  }
  if {$name in $cfg_ports} {
    incr depth [brace_balance $line]
    if {$depth == 0} {
      set name ""
    }
    continue
  }
  set name ""
  if {[regexp {^\s*comment\s*:} $line]} {
    set line "  comment : \"Ports timed on clk_cfg are timed from the clk_core edge that raises\
      clk_cfg, at which cfg_phase is 1. Time them with a multicycle of 2 for setup and 1 for hold.\";"
  }
  lappend merged $line
}

# Stop on a clk_cfg port that is connected inside but has no arc in the view.
foreach port $untimed {
  foreach vertex [[sta::get_port_pin_error port [get_ports $port]] vertices] {
    foreach direction {in out} {
      set edges [$vertex ${direction}_edge_iterator]
      set connected [$edges has_next]
      $edges finish
      if {$connected} {
        error "the clk_cfg port $port is connected inside but has no arc to clk_core"
      }
    }
  }
}
puts "timing model: [expr {[llength $cfg_ports] - [llength $untimed]}] clk_cfg ports have arcs\
  to clk_core, [llength $untimed] have no timed path ($untimed)"

set view_file [open $view w]
puts -nonewline $view_file [join $merged "\n"]
close $view_file
puts "timing model: wrote $view"

# Flat timing of the clk_cfg ports

set report_name view_check_flat
source [file join [file dirname [info script]] report_common.tcl]
set flow_dir [input FLOW_DIR build/flow]
set corner [input REPORT_CORNER slow]
set table_file [input VIEW_CHECK_TABLE $flow_dir/view_check/flat_$corner.tsv]
set netlist $flow_dir/final.v
set spef $flow_dir/final_$corner.spef
set sdc_files {constraints/func.sdc constraints/scan_ports.sdc}
foreach path [concat $netlist $spef $sdc_files] {
  need_file $path
}

# read the final netlist
puts "$report_name: $netlist at the $corner corner"
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_order {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [list $lane_macro $store_macro] {
  read_lef $platform_dir/lef/$macro.lef
}
read_corner $corner
read_verilog $netlist
link_design toulonet_pud
check_liberty

# Read the parasitics, the constraints and the parasitics again, as the view session does.
# The SDC's port budgets then count from the same reference register as in the views.
puts "$report_name: reading $spef"
read_spef $spef
set ::clock_tree_built 1
foreach sdc_file $sdc_files {
  utl::teeStringBegin
  read_sdc $sdc_file
  set messages [utl::teeStringEnd]
  if {[regexp -all -line {^\[WARNING STA-\d+\].*(not found|no valid objects)} $messages]} {
    stop constraints "constraints in $sdc_file match nothing"
  }
}
set_propagated_clock [all_clocks]
read_spef $spef
set missing [unannotated_loads]
result parasitics [expr {[llength $missing] == 0}] \
  "$spef, [llength $missing] drivers of loaded nets without parasitics [lrange $missing 0 2]"
puts "$report_name: updating timing"
sta::find_timing

# find the ports timed on clk_cfg
set cfg_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  foreach vertex [[sta::get_port_pin_error port $port] vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ clk_cfg [v^] } [$path tag]]} {
          lappend cfg_ports [get_full_name $port]
        }
      }
      $paths finish
    }
  }
}
set cfg_ports [lsort -unique $cfg_ports]
if {![llength $cfg_ports]} {
  stop ports "no port is timed on clk_cfg"
}
puts "$report_name: [llength $cfg_ports] ports timed on clk_cfg"

# Return a slack property in ps, or none for a port without a timed path.
# A port that is connected to nothing reads as an endpoint with a required time of 0, so it is
# passed over.
proc port_slack {port side} {
  set connected 0
  foreach vertex [[sta::get_port_pin_error port [get_ports $port]] vertices] {
    foreach direction {in out} {
      set edges [$vertex ${direction}_edge_iterator]
      incr connected [$edges has_next]
      $edges finish
    }
  }
  if {!$connected} {
    return none
  }
  set slack [get_property [get_ports $port] slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return none
  }
  return [format %.2f $slack]
}

# Return the worst arrival at an input port, or the required time at an output port, in ps.
proc port_time {port side} {
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set found {}
    set vertex [lindex [[sta::get_port_pin_error port $object] vertices] 0]
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ clk_cfg [v^] } [$path tag]]} {
          lappend found [expr {[$path arrival] * 1e12}]
        }
      }
      $paths finish
    }
  } else {
    set found {}
    foreach end [find_timing_paths -to $object -path_delay $side -group_path_count 2] {
      lappend found [expr {[$end data_required_time] * 1e12}]
    }
  }
  if {![llength $found]} {
    return none
  }
  return [format %.2f [tcl::mathfunc::[expr {$side eq "max" ? "max" : "min"}] {*}$found]]
}

# record the signed-off slack
foreach port $cfg_ports {
  set signoff($port) [list [port_slack $port max] [port_slack $port min]]
}

# Time again without the derates and their pessimism removal.
# write_timing_model leaves out set_timing_derate, so the views are compared with this timing.
puts "$report_name: updating timing without derates"
unset_timing_derate
sta::set_crpr_enabled 0
sta::find_timing

# write the table
file mkdir [file dirname $table_file]
set table [open $table_file w]
puts $table "# port\tdirection\tsetup\thold\tsignoff_setup\tsignoff_hold\ttime_max\ttime_min"
foreach port $cfg_ports {
  set direction [get_property [get_ports $port] direction]
  set row [list $port $direction [port_slack $port max] [port_slack $port min] {*}$signoff($port) \
    [port_time $port max] [port_time $port min]]
  puts $table [join $row "\t"]
  puts "$report_name: [join $row { }]"
}
close $table
puts "$report_name: wrote $table_file"
finish

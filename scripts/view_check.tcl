# Liberty view against flat timing at the clk_cfg ports

set report_name view_check
source [file join [file dirname [info script]] report_common.tcl]
set flow_dir [input FLOW_DIR build/flow]
set corner [input REPORT_CORNER slow]
set view [input VIEW_LIB $flow_dir/views/toulonet_pud_func_$corner.lib]
set table_file [input VIEW_CHECK_TABLE $flow_dir/view_check/flat_$corner.tsv]
set work_dir [file dirname $table_file]
need_file $view
need_file $table_file

# Accept 10 ps between view and flat slack.
# The view's arcs are taken with an ideal transition at every pin, while the flat paths start
# from the BUFx4 transition through the port's own wire, which moves the first cell of a path by
# several ps at SS. A missing arc, a wrong cycle or a latency counted twice differs by hundreds
# of ps.
set tolerance 10.0

# read the flat table
set ports {}
set table [open $table_file]
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] port direction setup hold signoff_setup signoff_hold time_max time_min
  lappend ports $port
  set flat($port) [list $direction $setup $hold $signoff_setup $signoff_hold $time_max $time_min]
}
close $table
if {![llength $ports]} {
  stop inputs "$table_file lists no port"
}

# read the view and the driving cell's library
puts "$report_name: $view at the $corner corner, [llength $ports] ports"
set process [dict get {slow SS fast FF} $corner]
set buffer_library $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
need_file $buffer_library
read_liberty $buffer_library
read_liberty $view
set libraries [get_libs -quiet toulonet_pud_func_*]
if {[llength $libraries] != 1} {
  stop inputs "$view holds no library toulonet_pud_func_*"
}
set library [get_name [lindex $libraries 0]]

# Write a top that connects every pin of the view to a port of the same name.
set buses [dict create]
foreach pin [get_lib_pins $library/toulonet_pud/*] {
  set direction [get_property $pin direction]
  if {$direction ni {input output}} {
    continue
  }
  set name [get_name $pin]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    set bus_direction($base) $direction
  } else {
    set scalar($name) $direction
  }
}
set names {}
set declarations {}
foreach name [lsort [array names scalar]] {
  if {![dict exists $buses $name]} {
    lappend names $name
    lappend declarations "  $scalar($name) $name;"
  }
}
dict for {base bits} $buses {
  set bits [lsort -integer $bits]
  lappend names $base
  lappend declarations "  $bus_direction($base) \[[lindex $bits end]:[lindex $bits 0]\] $base;"
}
set connections {}
foreach name $names {
  lappend connections ".$name\($name\)"
}
set top_file $work_dir/view_top_$corner.v
set top [open $top_file w]
puts $top "module view_top ([join $names {, }]);"
puts $top [join $declarations "\n"]
puts $top "  toulonet_pud u_block ([join $connections {, }]);"
puts $top "endmodule"
close $top
read_verilog $top_file
link_design view_top

# clock and environment of the functional SDC
create_clock -name clk_core -period 1039.6 [get_ports clk_core]
set_propagated_clock [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Take each port's arrival or required time from the flat timing.
# An input delay is the flat arrival at the port. An output delay is chosen so that the required
# time at the port, with the multicycle below, equals the flat one (two core cycles less the
# setup uncertainty, or the hold uncertainty).
set inputs {}
set outputs {}
foreach port $ports {
  lassign $flat($port) direction setup hold signoff_setup signoff_hold time_max time_min
  if {$time_max eq "none" || $time_min eq "none"} {
    continue
  }
  if {$direction eq "input"} {
    set_input_delay -clock clk_core -max $time_max [get_ports $port]
    set_input_delay -clock clk_core -min $time_min [get_ports $port]
    lappend inputs $port
  } else {
    set_output_delay -clock clk_core -max [expr {2 * 1039.6 - 60 - $time_max}] [get_ports $port]
    set_output_delay -clock clk_core -min [expr {8 - $time_min}] [get_ports $port]
    lappend outputs $port
  }
}

if {![llength $inputs] || ![llength $outputs]} {
  stop inputs "$table_file gives no timed input or no timed output"
}

# Time the clk_cfg ports from the clk_core edge that raises clk_cfg.
# A clk_cfg cycle is two core cycles, and hold is checked at the launching edge.
set_multicycle_path -setup 2 -from [get_ports $inputs]
set_multicycle_path -hold 1 -from [get_ports $inputs]
set_multicycle_path -setup 2 -to [get_ports $outputs]
set_multicycle_path -hold 1 -to [get_ports $outputs]
puts "$report_name: updating timing"
sta::find_timing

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

# compare port by port
puts [format "%-22s %-6s %-5s %9s %9s %7s %9s" port corner check view flat diff signoff]
set worst [dict create setup 0.0 hold 0.0]
set above_signoff [dict create setup 0.0 hold 0.0]
set timed 0
foreach port $ports {
  lassign $flat($port) direction setup hold signoff_setup signoff_hold
  foreach check {setup hold} flat_slack [list $setup $hold] signoff_slack [list $signoff_setup $signoff_hold] \
      side {max min} {
    set view_slack [port_slack $port $side]
    if {$flat_slack eq "none" && $view_slack eq "none"} {
      puts [format "%-22s %-6s %-5s %9s %9s %7s %9s" $port $corner $check none none "" none]
      continue
    }
    if {$flat_slack eq "none" || $view_slack eq "none"} {
      result "$port $check" 0 "view slack $view_slack, flat slack $flat_slack"
      continue
    }
    incr timed
    set difference [expr {$view_slack - $flat_slack}]
    puts [format "%-22s %-6s %-5s %9.2f %9.2f %7.2f %9s" $port $corner $check $view_slack $flat_slack \
      $difference $signoff_slack]
    if {abs($difference) > abs([dict get $worst $check])} {
      dict set worst $check $difference
    }
    if {$signoff_slack ne "none" && $view_slack - $signoff_slack > [dict get $above_signoff $check]} {
      dict set above_signoff $check [expr {$view_slack - $signoff_slack}]
    }
    if {abs($difference) > $tolerance} {
      result "$port $check" 0 "view slack $view_slack differs from flat slack $flat_slack by\
        [format %.2f $difference] ps, more than $tolerance ps"
    }
  }
}
result ports [expr {$timed > 0}] "$timed port checks compared at the $corner corner"
dict for {check difference} $worst {
  puts "$report_name: largest $check difference [format %.2f $difference] ps at the $corner corner"
}

# The flat slack above is taken without derates, as the views are written. Against the
# signed-off slack, with derates, the view reads this much more.
dict for {check difference} $above_signoff {
  puts "$report_name: view $check slack at most [format %.2f $difference] ps above the signed-off\
    slack at the $corner corner"
}
finish

# Toulonet-PUD clock trim of the timing ECO: hold misses at FF
#
# One mode (ECO_MODE, func or shift) at FF alone, as sign-off times it, on the extracted wires of
# the routed database. The pads that flow/scripts/eco_clock_select.tcl chose are given no delay,
# which stands for their removal, and every data endpoint under the hold target is written with
# its slack, for hold pads in flow/scripts/eco_clock.tcl.
# r12 signed off at -6.4 ps (func) and -12.2 ps (shift) of hold at FF on one path, scan_in[15]
# to u_readout.readout_data[6]_reg/SI: the input's budget counts from a clock pin near the mean
# of clk_core's leaves, and the chain's first register is clocked 56 ps later at FF. The slow
# flavours that the hold swaps after routing can give were spent on that path already.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
set mode $::env(ECO_MODE)
if {$mode ni {func shift}} {
  error "ECO_MODE is $mode, expected func or shift"
}
# endpoints under this hold slack at FF, in ps, are written
# On r12's routed database this session read the worst path 10.3 ps (func) and 5.0 ps (shift)
# below sign-off, so a target a little above zero leaves no sign-off miss out.
set hold_target 2.0

read_db $flow_dir/5_2_detail_route.odb
set ::clock_tree_built 1
set sdc_files [list $::env(SDC_FILE)]
if {$mode eq "shift"} {
  set sdc_files [list [file join [file dirname $::env(SDC_FILE)] shift.sdc]]
} else {
  lappend sdc_files [file join [file dirname $::env(SDC_FILE)] scan_ports.sdc]
}
read_timing_setup {fast} $sdc_files
set_propagated_clock [all_clocks]
read_spef $flow_dir/5_2_eco_clock_input.spef

# take the chosen pads' delay away
set pads [open $flow_dir/5_2_eco_clock_pads.txt]
set count 0
while {[gets $pads line] >= 0} {
  if {[llength $line] != 2} {
    error "cannot read the pad line: $line"
  }
  set name [lindex $line 0]
  set_assigned_delay -cell -from [get_pins $name/A] -to [get_pins $name/Y] 0
  incr count
}
close $pads
puts "clock trim hold: $mode at FF, $count pads without delay"
report_worst_slack -min
report_tns -min

# write the endpoints under the target
set out [open $flow_dir/5_2_eco_clock_hold_$mode.txt w]
set ends [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 100000 \
  -endpoint_path_count 1]
foreach path_end $ends {
  set pin [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  if {![string is double -strict $slack]} {
    error "cannot read the hold slack of [get_full_name $pin]: $slack"
  }
  if {[$pin is_top_level_port]} {
    puts [format "clock trim hold: port %s %.2f ps, which takes no hold pad" \
      [get_full_name $pin] $slack]
    continue
  }
  # the database's name, which sta::find_pin takes back
  set name [balance_name [sta::sta_to_db_pin $pin]]
  puts $out [list $name [format %.2f $slack]]
  puts [format "clock trim hold: %s %.2f ps" $name $slack]
}
close $out
puts "clock trim hold: [llength $ends] endpoints under $hold_target ps in $mode"

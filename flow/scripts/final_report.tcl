# Toulonet-PUD final timing report

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corner.tcl]
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)

# Load one mode at one corner, as sign-off does.
# With both corners in one session, a divided clock takes the slow corner's latency up to its
# divider at the fast corner too.
# The functional mode adds the scan ports' budgets, as sign-off reads them.
set sdc_files [list [file join $project_dir constraints $mode.sdc]]
if {$mode eq "func"} {
  lappend sdc_files [file join $project_dir constraints scan_ports.sdc]
}
load_final $corner $sdc_files

set report $flow_dir/reports/final_${mode}_${corner}.rpt
file delete $report
puts "final report: $mode mode at the $corner corner, into $report"

# report worst and total slack
foreach side {max min} {
  tee -file $report -append "report_wns -$side -digits 1"
  tee -file $report -append "report_tns -$side -digits 1"
}

# report the worst endpoint of each path group
tee -file $report -append {report_checks -path_delay max -group_path_count 1 -format end -digits 1}
tee -file $report -append {report_checks -path_delay min -group_path_count 1 -format end -digits 1}

# report the worst paths in full
tee -file $report -append {
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
tee -file $report -append {
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# report the other checks and the clocks
# Keep the violator lists out of the log, since an unbuilt tree can give thousands.
puts "final report: violators of slew, load, fanout, pulse width, recovery, removal and gating in $report"
tee -quiet -file $report -append {
  report_check_types -violators -max_slew -max_capacitance -max_fanout -min_pulse_width \
    -recovery -removal -clock_gating_setup -clock_gating_hold
}
tee -file $report -append {report_clock_skew -setup -digits 1}
tee -file $report -append {report_clock_skew -hold -digits 1}
tee -file $report -append {report_clock_min_period}

# Estimate power in the functional mode only.
# No activity is annotated, so the figure rests on the tool's default input activity and serves
# as a comparison between runs. The workload's figure is sign-off's.
if {$mode eq "func"} {
  tee -file $report -append {report_power -digits 3}
}

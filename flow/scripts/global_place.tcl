# Toulonet-PUD global placement

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/2_5_scan_swap.odb
read_timing_setup

# stop on unclocked or unconstrained endpoints, loops and bad generated clocks
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
    -generated_clocks]} {
  error "the constraints leave parts of the design untimed"
}
free_test_controls

# buffer every port that is not a clock
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_[lindex $vt_order 0]
global_connect

# fix the tracker columns
source [file join [file dirname [info script]] tracker_columns.tcl]
place_tracker_columns

# place for wire length
# Timing-driven placement stalled in its own repair_design for over 25 minutes at 175,000
# cells, so timing repair follows placement instead, where it takes about 3 minutes.
global_placement -density $place_density
estimate_parasitics -placement

# report
report_design_area
report_worst_slack -max
report_tns
report_clock_min_period

write_db $flow_dir/3_1_global_place.odb

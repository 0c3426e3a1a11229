# Toulonet-PUD setup repair after placement

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/3_2_detail_place.odb
read_timing_setup
free_test_controls
estimate_parasitics -placement

# repair setup
# Leave 10 ps of margin for the clock tree and routing; SLVT stays allowed, and its share is
# checked against the 32% limit afterwards.
repair_timing -setup -setup_margin 10 -max_utilization 60
global_connect

# legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# report
report_design_area
report_worst_slack -max
report_tns
report_clock_min_period
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $flow_dir/3_3_repair_timing.odb

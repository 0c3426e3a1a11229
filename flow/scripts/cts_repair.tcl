# Toulonet-PUD timing repair after the clock trees

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/4_1_cts.odb

# Read the constraints as sign-off does once the trees exist, so that the port budgets count
# from each clock's mean arrival.
set ::clock_tree_built 1
read_timing_setup {slow fast}
free_test_controls
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

# repair setup, then hold at both corners
# The fast corner sets hold; the margin covers the step from estimated to extracted wires.
repair_timing -setup -setup_margin 10 -max_utilization 62
repair_timing -hold -hold_margin 15 -max_utilization 62
global_connect
check_supply_pins

# legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# report
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $flow_dir/4_2_cts_repair.odb

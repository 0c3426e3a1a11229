# Toulonet-PUD hold repair in scan shift

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/4_2_cts_repair.odb

# Read the shift mode as sign-off does, at both corners.
# clk_scan drives every tree through the test multiplexers, so no divided clock mixes the
# corners' latencies here. r09 missed hold in shift by 23 ps from the scan_in and readout_ready
# ports, whose shift budgets the functional repair does not see.
set ::clock_tree_built 1
read_timing_setup {slow fast} [file join [file dirname $::env(SDC_FILE)] shift.sdc]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min
report_tns -min

# repair hold with the functional margin
repair_timing -hold -hold_margin 15 -max_utilization 62
global_connect
check_supply_pins

# legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# report
report_design_area
report_worst_slack -min
report_worst_slack -max

write_db $flow_dir/4_3_shift_hold.odb

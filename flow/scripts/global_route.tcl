# Toulonet-PUD global routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] cut_keepout.tcl]
read_db $flow_dir/4_3_shift_hold.odb
keep_out_gate_cuts
set ::clock_tree_built 1
read_timing_setup {slow fast}
free_test_controls
set_propagated_clock [all_clocks]

# Keep a quarter of every layer's tracks for the detailed router, more on M2 and M3, where
# cell pins and short nets crowd it.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

# route
pin_access
utl::teeStringBegin
global_route -congestion_report_file $flow_dir/reports/congestion.rpt \
  -congestion_iterations 50 -allow_congestion -verbose
set route_messages [utl::teeStringEnd]

# read the total overflow from the final congestion table
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$} $route_messages -> overflow]} {
  error "no total overflow in the global router's congestion report"
}
puts "global_route: total overflow $overflow"
if {$overflow > 0} {
  write_db $flow_dir/5_1_global_route_failed.odb
  error "global routing leaves $overflow of overflow; see $flow_dir/reports/congestion.rpt"
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair on global-route parasitics, then reroute the nets that moved
# r07 left 213 pins over the slow corner's 320 ps slew limit after extraction, on long scan and
# enable nets that this repair had passed: keep a fifth of the limit in hand for routing detours.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repair.rpt
estimate_parasitics -global_routing
# r10 came out of this stage at -12.5 ps of setup and lost 5.6 ps more to detailed routing, so
# setup keeps 10 ps here, and a second setup pass takes back what the hold buffers cost.
# r11 ended the stage at -3.5 ps of hold after that second setup pass, and signed off at -3.0 ps
# at FF on the same paths: a last hold pass follows it, which may not take setup below zero.
repair_timing -setup -setup_margin 10 -max_utilization 64
repair_timing -hold -hold_margin 10 -max_utilization 64
report_worst_slack -max
repair_timing -setup -setup_margin 10 -max_utilization 64
report_worst_slack -min
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_utilization 64
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repair.rpt
global_connect
check_supply_pins
check_placement -verbose

# report
estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $flow_dir/5_1_global_route.odb

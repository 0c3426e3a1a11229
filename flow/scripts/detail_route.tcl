# Toulonet-PUD detailed routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] cut_keepout.tcl]
read_db $flow_dir/5_1_global_route.odb
# The global route stage has added the keep-outs to the masters of its database already.
keep_out_gate_cuts
read_libraries

# route
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
detailed_route -output_drc $flow_dir/reports/detail_route_drc.rpt \
  -output_maze $flow_dir/reports/maze.log -droute_end_iter 64 -verbose 1
check_antennas -report_file $flow_dir/reports/antennas.rpt

# stop on an unrouted net
if {![design_is_routed]} {
  error "detailed routing leaves unrouted nets"
}

write_db $flow_dir/5_2_detail_route.odb

# Toulonet-PUD filler cells

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/5_2_detail_route.odb

# Fill the empty sites with fillers alone. Decap cells placed after routing can break spacing
# to the wires.
filler_placement [list FILLER_ASAP7_75t_[lindex $vt_order 0] FILLERxp5_ASAP7_75t_[lindex $vt_order 0]]
global_connect
check_supply_pins
check_placement -verbose

write_db $flow_dir/5_3_fill.odb

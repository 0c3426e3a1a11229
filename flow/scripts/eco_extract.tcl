# Toulonet-PUD parasitics of the routed wires for the timing ECO

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/5_2_detail_route.odb

# extract
# Extraction drops the router's patches from the block, so this session writes no database.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_2_eco_input.spef

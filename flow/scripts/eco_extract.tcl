# Toulonet-PUD parasitics of the routed wires for the timing ECO
# ECO_ODB names the routed database in the flow folder, ECO_SPEF the parasitics that it writes.

source [file join [file dirname [info script]] common.tcl]
foreach name {ECO_ODB ECO_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_db $flow_dir/$::env(ECO_ODB)

# extract
# Extraction drops the router's patches from the block, so this session writes no database.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/$::env(ECO_SPEF)

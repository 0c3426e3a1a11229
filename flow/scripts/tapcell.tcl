# Toulonet-PUD rows and well taps

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/2_2_macros.odb

# find the tap cell of the first Vt
set tap_master ""
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_WELLTAP" && [string match *_[lindex $vt_order 0] [$master getName]]} {
      set tap_master [$master getName]
    }
  }
}
if {$tap_master eq ""} {
  error "no well tap cell for Vt [lindex $vt_order 0]"
}

# keep rows off the macros
cut_rows -endcap_master $tap_master -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# insert end caps and taps
# Taps alternate between rows 25 um apart, so that no cell is more than 30 um from a tap along
# either of its wells.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance

write_db $flow_dir/2_3_tapcell.odb

# Toulonet-PUD power grid

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/2_3_tapcell.odb

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# M7 straps carry the block's supply pins. The M6 to M7 vias get a wider cut pitch, because
# pdngen spaces their cuts 34 nm apart and the deck asks for 45.
define_pdn_grid -name core -voltage_domains CORE -pins $top_routing_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer $top_routing_layer -width $top_strap_width \
  -spacing $top_strap_width -pitch $top_strap_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers [list M6 $top_routing_layer] -cut_pitch {0.08 0.08}

# macro grid, M5 straps across the M4 rails of every macro
define_pdn_grid -name macros -macro -cells [list $lane_macro $store_macro] \
  -voltage_domains CORE -halo [lrepeat 4 $macro_keepout]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch \
  -offset 0.4
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# stop on a floating supply pin or a grid island
check_supply_pins
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "the $net grid is not connected"
  }
}

write_db $flow_dir/2_4_pdn.odb

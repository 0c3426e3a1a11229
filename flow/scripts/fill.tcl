# Toulonet-PUD filler cells

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/5_2_eco.odb

# Fill the empty sites with fillers alone, of every Vt, since the placer checks each gap against
# the implant of its neighbours. Decap cells placed after routing can break spacing to the wires.
set fillers {}
foreach vt $vt_order {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_supply_pins
check_placement -verbose

write_db $flow_dir/5_3_fill.odb

# Toulonet-PUD final database and parasitics

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/5_3_fill.odb

# connect the supplies of every cell added since the grid
global_connect
check_supply_pins
set block [ord::get_db_block]

# count signal nets without wires
# A net that joins two or more pins and has no wire would be extracted as pin load alone.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "$unrouted signal nets have no wire, so the design is not routed"
}

# find the physical-only masters
# A master without a signal pin (tap, filler, decap) has no Liberty view, so it stays out of the
# logical netlist and goes into the power-aware one.
set physical_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical_masters} {
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {!$signal_pins} {
    lappend physical_masters $name
  }
}
puts "final: physical-only masters [lsort $physical_masters]"

# write the layout and the netlists
# Extraction drops the router's patches from the block, so the database and the DEF are written
# ahead of it.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $physical_masters $flow_dir/final.v
write_verilog -include_pwr_gnd $flow_dir/final_pg.v

# extract parasitics
# The kit has one set of extraction rules, with no minimum or maximum RC, so both corners get the
# same parasitics. Each corner still gets its own file, which the timing views and reports read.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final_slow.spef
file copy -force $flow_dir/final_slow.spef $flow_dir/final_fast.spef

# report area and cell usage
set report $flow_dir/reports/final_area.rpt
tee -file $report {report_design_area}
tee -file $report -append {report_cell_usage}

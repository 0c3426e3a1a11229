# Toulonet-PUD detailed placement

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]
read_db $flow_dir/3_1_global_place.odb
read_timing_setup
free_test_controls

# copy the clock gates, one for each group of up to 16 registers within 30 um
# ICGx8DC at SS costs about what the BUFx16f leaf buffer costs (23 to 25 ps against 26 to 29 ps
# into 15 fF). Groups of up to 30 registers within 50 um gave r10 97.3 ps of clock pin slew at TT
# on 29 gated pins, against the 60 ps limit: the gate is weaker than the leaf buffer and its net
# is not split like the tree's own leaves. Halving the span quarters the wire's RC.
copy_clock_gates ICGx8DC_ASAP7_75t_SL 30 16

estimate_parasitics -placement

# repair slew, capacitance and fanout
repair_design
set tie_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^TIE(HI|LO)x1_ASAP7_75t_} [$master getName]] && \
        [string match *_[lindex $vt_order 0] [$master getName]]} {
      lappend tie_cells [$master getName]
    }
  }
}
foreach tie_cell $tie_cells {
  repair_tie_fanout -separation 0.5 [get_lib_pins */$tie_cell/*]
}

# connect the supplies of the new buffers and tie cells
global_connect
check_supply_pins

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# report
report_design_area
report_worst_slack -max
report_tns
report_clock_min_period
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $flow_dir/3_2_detail_place.odb

# Toulonet-PUD timing ECO by threshold voltage

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/5_2_detail_route.odb
set block [ord::get_db_block]

# Time the slow corner alone on the extracted wires, as sign-off does. With both corners in one
# session the divided clock mixes their latencies.
set ::clock_tree_built 1
read_timing_setup {slow}
set_propagated_clock [all_clocks]
read_spef $flow_dir/5_2_eco_input.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# record every master
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# swap failing paths to faster threshold voltages
# Every Vt of a cell has the same outline and pins, so the routed wires stand and no net is
# routed again. The resizer marks the nets of a swapped cell in the global router, which then
# needs its incremental state.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 10 -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp

# Stop on any change that is not a swap between flavours of one cell.
proc cell_base {name} {
  regsub {_(R|L|SL)$} $name {} base
  return $base
}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "the ECO added $name"
  }
  set before [dict get $masters $name]
  set after [$inst getMaster]
  if {$before eq $after} {
    continue
  }
  if {[cell_base [$before getName]] ne [cell_base [$after getName]] || \
      [$before getWidth] != [$after getWidth] || [$before getHeight] != [$after getHeight]} {
    error "the ECO changed $name from [$before getName] to [$after getName]"
  }
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "the ECO removed cells"
}
puts "eco: $swapped cells swapped to a faster threshold voltage"

# report
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $flow_dir/5_2_eco.odb

# Toulonet-PUD timing ECO by threshold voltage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
read_db $flow_dir/5_2_eco_clock.odb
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

# Swap the drivers of nets over the slew limit to SLVT.
# The misses after routing lie within a few percent of the limit, on long nets whose driver a
# faster flavour mends without a buffer.
set faster 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set drivers [dict create]
  foreach pin_name [slew_violators] {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  set swapped_now 0
  set kinds [dict create]
  foreach cell [dict values $drivers] {
    set inst [sta::sta_to_db_inst $cell]
    set master_name [[$inst getMaster] getName]
    dict incr kinds $master_name
    if {![regsub {_(R|L)$} $master_name {_SL} target]} {
      continue
    }
    set master [[ord::get_db] findMaster $target]
    if {$master eq "NULL"} {
      continue
    }
    $inst swapMaster $master
    incr swapped_now
  }
  puts "eco: slew pass $pass, [dict size $drivers] drivers, $swapped_now swapped to SLVT"
  puts "eco: drivers by master: $kinds"
  incr faster $swapped_now
  if {!$swapped_now} {
    break
  }
}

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

# Write the swaps for a session of their own.
# The resizer's swaps in this session leave the nets of the swapped cells without wires, while a
# plain swap of masters in a session without the resizer keeps them.
set swaps [open $flow_dir/5_2_eco_swaps.txt w]
foreach inst [$block getInsts] {
  set before [dict get $masters [$inst getName]]
  if {$before ne [$inst getMaster]} {
    puts $swaps [list [$inst getName] [[$inst getMaster] getName]]
  }
}
close $swaps

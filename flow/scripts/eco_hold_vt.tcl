# Toulonet-PUD hold swaps of the timing ECO
#
# After the setup swaps at the slow corner, cells on the paths that miss hold at the fast corner
# become slower flavours of themselves (flow/scripts/hold_vt.tcl), so that no net is routed again.
# Both corners are loaded on the extracted wires, so that every swap keeps its setup guard at the
# slow corner. The swaps are kept only if the worst hold slack at the fast corner improves and
# setup at the slow corner gets no worse; otherwise the list is written empty and says why.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hold_vt.tcl]
read_db $flow_dir/5_2_eco_clock.odb
set block [ord::get_db_block]

# apply the setup ECO's swaps
set swaps [open $flow_dir/5_2_eco_swaps.txt]
set applied 0
while {[gets $swaps line] >= 0} {
  if {[llength $line] != 2} {
    error "cannot read the swap line: $line"
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "no cell $name or no master $master_name"
  }
  $inst swapMaster $master
  incr applied
}
close $swaps
puts "hold vt: $applied setup swaps applied first"

# time both corners on the extracted wires
set ::clock_tree_built 1
read_timing_setup {slow fast}
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/5_2_eco_input.spef
}

# repair: paths under 2 ps of hold, 20 ps of setup guard on each swapped cell, four passes
lassign [hold_vt_slack "before" fast slow] hold_before setup_before
set swapped [hold_vt_repair fast slow 2 20 4]
lassign [hold_vt_slack "after [dict size $swapped] swaps" fast slow] hold_after setup_after

set out [open $flow_dir/5_2_eco_hold_swaps.txt w]
if {$hold_after > $hold_before && $setup_after >= min($setup_before, 0.0)} {
  dict for {name master_name} $swapped {
    puts $out [list $name $master_name]
  }
  puts "hold vt: [dict size $swapped] swaps kept"
} else {
  puts [format "hold vt: %d swaps not kept: hold %.1f -> %.1f ps, setup %.1f -> %.1f ps" \
    [dict size $swapped] $hold_before $hold_after $setup_before $setup_after]
}
close $out

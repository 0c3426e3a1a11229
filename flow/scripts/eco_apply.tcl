# Toulonet-PUD threshold voltage swaps of the timing ECO

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/5_2_eco_clock.odb
set block [ord::get_db_block]

# apply the setup swaps, then the hold swaps
set count 0
foreach swap_file [list $flow_dir/5_2_eco_swaps.txt $flow_dir/5_2_eco_hold_swaps.txt] {
  set swaps [open $swap_file]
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
    set before [$inst getMaster]
    if {[$before getWidth] != [$master getWidth] || [$before getHeight] != [$master getHeight]} {
      error "$master_name does not fit in place of [$before getName] at $name"
    }
    $inst swapMaster $master
    incr count
  }
  close $swaps
}
puts "eco: $count cells swapped"

# Stop on a signal net without wires.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "$unrouted signal nets have no wire after the swaps"
}

write_db $flow_dir/5_2_eco.odb

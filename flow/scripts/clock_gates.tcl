# Toulonet-PUD clock gate copies

# Return the span of a list of {iterm x y} loads, half perimeter in database units.
proc load_span {loads} {
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Part loads in two by nearest centre, again and again, until every group spans at most
# span_limit and holds at most count_limit loads.
proc part_loads {loads span_limit {count_limit 0}} {
  set done {}
  set pending [list $loads]
  while {[llength $pending]} {
    set group [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set too_many [expr {$count_limit > 0 && [llength $group] > $count_limit}]
    if {[llength $group] < 2 || (!$too_many && [load_span $group] <= $span_limit)} {
      lappend done $group
      continue
    }
    # start from the two loads furthest apart on the longer side
    set xs [lsort -integer -index 1 $group]
    set ys [lsort -integer -index 2 $group]
    set width [expr {[lindex $xs end 1] - [lindex $xs 0 1]}]
    set height [expr {[lindex $ys end 2] - [lindex $ys 0 2]}]
    set ends [expr {$width >= $height ? [list [lindex $xs 0] [lindex $xs end]] : \
      [list [lindex $ys 0] [lindex $ys end]]}]
    set centres [lmap load $ends {lrange $load 1 2}]
    for {set pass 0} {$pass < 10} {incr pass} {
      set halves {{} {}}
      foreach load $group {
        lassign $load iterm x y
        set distances [lmap centre $centres {
          expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}
        }]
        set side [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
        lset halves $side [concat [lindex $halves $side] [list $load]]
      }
      if {![llength [lindex $halves 0]] || ![llength [lindex $halves 1]]} {
        # equal points: split the list itself
        set middle [expr {[llength $group] / 2}]
        set halves [list [lrange $group 0 [expr {$middle - 1}]] [lrange $group $middle end]]
        break
      }
      set centres [lmap half $halves {
        list [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 1}]] / [llength $half]}] \
          [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 2}]] / [llength $half]}]
      }]
    }
    lappend pending {*}$halves
  }
  return $done
}

# Return the input loads of a net as {iterm x y}.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm [expr {int($x)}] [expr {int($y)}]]
    }
  }
  return $loads
}

# Return every integrated clock gate of the block.
proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Copy every clock gate once per group of its registers.
# A gate then drives one leaf's worth of registers, like a leaf buffer of the tree, and is hung
# at the leaf buffers' level after the tree is built. The tree builder needs no delay buffers to
# balance gated against free registers, which cost r09 about 180 ps of clk_core insertion.
proc copy_clock_gates {master_name span_um count_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set copies 0
  foreach gate [clock_gates] {
    set gate_name [$gate getName]
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      error "clock gate $gate_name drives nothing"
    }
    set groups [part_loads [net_loads $output] [expr {$span_um * $dbu}] $count_limit]
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set inst $gate
        $inst swapMaster $master
      } else {
        set name "${gate_name}_copy_$index"
        set inst [odb::dbInst_create $block $master $name]
        foreach pin {CLK ENA SE} {
          [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$inst findITerm GCLK] connect $net
        foreach load $group {
          [lindex $load 0] connect $net
        }
        incr copies
      }
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr index
    }
    puts [format "clock gates: %s in %d groups" $gate_name [llength $groups]]
  }
  puts "clock gates: $copies copies added"
}

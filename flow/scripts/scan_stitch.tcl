# Toulonet-PUD scan chain stitching

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/3_3_repair_timing.odb

set db [ord::get_db]
set block [ord::get_db_block]

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Return the sources of a clock net: the input ports and the flops behind it.
# The trace passes through buffers, clock gates (their CLK pin only) and the test clock
# multiplexers, where it follows every input, so that each root shows its functional source
# beside clk_scan and test_mode.
proc clock_sources {net} {
  global clock_source_cache
  set key [$net getId]
  if {[info exists clock_source_cache($key)]} {
    return $clock_source_cache($key)
  }
  set clock_source_cache($key) {}
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend sources "port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && ![is_clock_gate $inst]} {
      lappend sources "flop [$inst getName]"
    } elseif {[is_clock_gate $inst]} {
      lappend sources {*}[clock_sources [[$inst findITerm CLK] getNet]]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend sources {*}[clock_sources [$input getNet]]
        }
      }
    }
  }
  set clock_source_cache($key) [lsort -unique $sources]
  return $clock_source_cache($key)
}

# Return the flops that a net reaches through at most a few gates.
proc flops_behind {net depth} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst]} {
      lappend flops [$inst getName]
    } elseif {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[flops_behind [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $flops]
}

# find the clock domain of every scan flop
# The test multiplexer of each root names its functional source. The cfg root has the divider
# flop as its source.
set flops {}
set dividers {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan flop $name has no clock"
  }
  set functional {}
  foreach source [clock_sources $clock_net] {
    if {$source ni {{port clk_scan} {port test_mode}}} {
      lappend functional $source
    }
  }
  if {[llength $functional] != 1} {
    error "scan flop $name has clock sources [clock_sources $clock_net], expected one besides clk_scan"
  }
  lassign [lindex $functional 0] kind source
  if {$kind eq "flop"} {
    set domain cfg
    lappend dividers $source
  } elseif {$source eq "clk_core"} {
    set domain core
  } elseif {[regexp {^clk_rx([0-7])$} $source -> lane]} {
    set domain rx$lane
  } else {
    error "scan flop $name is clocked from $kind $source"
  }
  set domain_of($name) $domain
  lassign [$inst getLocation] x y
  set location($name) [list $x $y]
  lappend flops $name
}
set dividers [lsort -unique $dividers]
if {[llength $dividers] > 1} {
  error "the cfg domain has more than one divider flop: $dividers"
}
puts "scan_stitch: [llength $flops] scan flops, divided clock from $dividers"

# pair each synchronizer's first stage with its second
# Both stages must stay next to each other, so that the first stage feeds nothing but its own
# second stage in shift mode too.
set second_stages {}
foreach name $flops {
  if {![regexp {u_\w*sync\w*\.stage1_q} $name]} {
    continue
  }
  set output [[$block findInst $name] findITerm QN]
  set behind [flops_behind [$output getNet] 2]
  if {[llength $behind] != 1} {
    error "synchronizer stage $name reaches [llength $behind] flops: $behind"
  }
  set second [lindex $behind 0]
  if {$domain_of($second) ne $domain_of($name)} {
    error "synchronizer stages $name and $second are in different domains"
  }
  set second_of($name) $second
  lappend second_stages $second
}
puts "scan_stitch: [llength $second_stages] synchronizers"

# Order a group of flops as a U: up the west half in a serpentine over bands of rows, and down
# the east half, so that both chain ends come out at the south of the group, where the scan pins
# are. A band is about as high as sqrt(3 / density), which keeps the serpentine's sideways and
# upward steps about equal.
proc serpentine {names upward} {
  global location
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach name $names {
    lassign $location($name) x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  set area [expr {max(1.0, double($x1 - $x0)) * max(1.0, double($y1 - $y0))}]
  set band_height [expr {max(1.0, sqrt(3.0 * $area / max(1, [llength $names])))}]

  set bands [dict create]
  foreach name $names {
    lassign $location($name) x y
    dict lappend bands [expr {int(($y - $y0) / $band_height)}] [list $name $x]
  }
  set band_keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set band_keys [lreverse $band_keys]
  }
  set order {}
  set eastward 1
  foreach band $band_keys {
    set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -integer -index 1 $direction [dict get $bands $band]] {
      lappend order [lindex $entry 0]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc chain_order {names} {
  global location second_of
  set by_x {}
  foreach name $names {
    lappend by_x [list $name [lindex $location($name) 0]]
  }
  set by_x [lsort -integer -index 1 $by_x]
  set half [expr {[llength $by_x] / 2}]
  set west {}
  set east {}
  foreach entry [lrange $by_x 0 [expr {$half - 1}]] {
    lappend west [lindex $entry 0]
  }
  foreach entry [lrange $by_x $half end] {
    lappend east [lindex $entry 0]
  }
  set order {}
  foreach name [concat [serpentine $west 1] [serpentine $east 0]] {
    lappend order $name
    if {[info exists second_of($name)]} {
      lappend order $second_of($name)
    }
  }
  return $order
}

# group the flops by domain
# A second synchronizer stage travels with its first, so it is left out of the ordering.
set groups [dict create]
foreach name $flops {
  if {$name ni $second_stages} {
    dict lappend groups $domain_of($name) $name
  }
}

# assign the chains
# Lanes 0 to 7 take chains 0 to 7, cfg takes chain 8, and the core is cut into seven strips of
# nearly equal flop count, west to east, for chains 9 to 15.
set chains [dict create]
for {set lane 0} {$lane < 8} {incr lane} {
  if {![dict exists $groups rx$lane]} {
    error "no scan flops on clk_rx$lane"
  }
  dict set chains $lane [chain_order [dict get $groups rx$lane]]
}
if {![dict exists $groups cfg]} {
  error "no scan flops on clk_cfg"
}
dict set chains 8 [chain_order [dict get $groups cfg]]

set core_chains 7
set core_by_x {}
set core_count 0
foreach name [dict get $groups core] {
  lappend core_by_x [list $name [lindex $location($name) 0]]
  incr core_count [expr {[info exists second_of($name)] ? 2 : 1}]
}
set core_by_x [lsort -integer -index 1 $core_by_x]
set strip 0
set strip_names {}
set counted 0
foreach entry $core_by_x {
  set name [lindex $entry 0]
  lappend strip_names $name
  incr counted [expr {[info exists second_of($name)] ? 2 : 1}]
  if {$counted >= round(($strip + 1) * $core_count / double($core_chains)) && $strip < $core_chains - 1} {
    dict set chains [expr {9 + $strip}] [chain_order $strip_names]
    set strip_names {}
    incr strip
  }
}
dict set chains [expr {9 + $strip}] [chain_order $strip_names]
if {[dict size $chains] != 16} {
  error "[dict size $chains] chains, expected 16"
}

# Remove the constant behind a scan output: its tie cell and any buffers after it.
proc remove_constant_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[llength [$net getITerms]] != 1} {
      error "[$net getName] has loads besides its port"
    }
    if {[string match BUF* $master_name]} {
      set input_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      remove_constant_driver $input_net
      odb::dbNet_destroy $input_net
    } elseif {[string match TIE* $master_name]} {
      odb::dbInst_destroy $inst
    } else {
      error "[$net getName] is driven by $master_name [$inst getName], not by a constant"
    }
  }
}

# Add a placed buffer between two nets.
proc add_buffer {name input_net output_net x y} {
  global db block vt_order
  set master [$db findMaster BUFx4_ASAP7_75t_[lindex $vt_order 0]]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# stitch
# Each flop's scan input takes the QN net of the flop before it, so every stage inverts. The
# scan input buffer sits at its pin and drives the wire to the chain. The scan output buffer sits
# beside the last flop, so that the long wire to the pin does not load a functional net.
set core_y0 [[$block getCoreArea] yMin]
set report_file [open $flow_dir/reports/scan_chains.txt w]
puts $report_file "# Scan chains of toulonet_pud, written by flow/scripts/scan_stitch.tcl"
puts $report_file "# chain position instance domain"
for {set chain 0} {$chain < 16} {incr chain} {
  set order [dict get $chains $chain]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan port of chain $chain is missing"
  }
  set out_net [$out_port getNet]
  remove_constant_driver $out_net

  # scan input
  # A port buffer that the flow left without loads is used as it is.
  set in_net [$in_port getNet]
  set in_loads [$in_net getITerms]
  if {[llength $in_loads] == 0} {
    set pin_box [[lindex [$in_port getBPins] 0] getBBox]
    set chain_in [odb::dbNet_create $block scan_chain${chain}_in]
    add_buffer scan_in_buffer$chain $in_net $chain_in [$pin_box xMin] $core_y0
  } else {
    set port_buffer [[lindex $in_loads 0] getInst]
    set chain_in [[$port_buffer findITerm Y] getNet]
    if {[llength $in_loads] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]] || \
        $chain_in eq "NULL" || [llength [$chain_in getITerms]] != 1} {
      error "scan_in\[$chain\] already has loads"
    }
  }
  set previous $chain_in

  # links
  set position 0
  set wire 0
  foreach name $order {
    if {$position > 0} {
      lassign $location([lindex $order [expr {$position - 1}]]) x0 y0
      lassign $location($name) x1 y1
      incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set inst [$block findInst $name]
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block ${name}_scan]
    }
    set previous [$output getNet]
    puts $report_file "$chain $position $name $domain_of($name)"
    incr position
  }

  # scan output
  set last [lindex $order end]
  if {[regexp {\.stage1_q} $last]} {
    error "chain $chain ends on synchronizer stage $last"
  }
  lassign $location($last) x y
  add_buffer scan_out_buffer$chain $previous $out_net $x $y
  puts "scan_stitch: chain $chain, $domain_of($last), [llength $order] flops,\
    [format %.0f [expr {$wire / double([$block getDbUnitsPerMicron])}]] um between flops"
}
close $report_file

# rebuild the scan enable tree
source [file join [file dirname [info script]] scan_enable_tree.tcl]
build_scan_enable_tree

# legalize and connect the supplies of the new buffers
global_connect
check_supply_pins
detailed_placement
check_placement -verbose

write_db $flow_dir/3_4_scan_stitch.odb
write_verilog $flow_dir/3_4_scan_stitch.v

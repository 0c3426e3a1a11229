# Gray pointer bus report

set report_name gray_bus_report
source [file join [file dirname [info script]] report_common.tcl]
set max_delay 600.0
set max_spread 150.0
set lanes {0 1 2 3 4 5 6 7}
set pointer_bits {0 1 2 3 4 5}

read_timing

# find the source and first synchronizer flops of each bus
# Each entry gives the flops' glob and the name that must match it, with the lane and bit.
set patterns {
  write.source {*u_receiver.write_pointer_gray*_reg}
    {^g_lane\[(\d+)\]\.u_receiver\.write_pointer_gray\[(\d+)\]_reg$}
  write.sync {*u_reader.u_write_sync.stage1_q*_reg}
    {^u_deskew\.g_reader\[(\d+)\]\.u_reader\.u_write_sync\.stage1_q\[(\d+)\]_reg$}
  read.source {*u_reader.read_pointer_gray*_reg}
    {^u_deskew\.g_reader\[(\d+)\]\.u_reader\.read_pointer_gray\[(\d+)\]_reg$}
  read.sync {*u_receiver.u_read_sync.stage1_q*_reg}
    {^g_lane\[(\d+)\]\.u_receiver\.u_read_sync\.stage1_q\[(\d+)\]_reg$}
  lock.source {*u_receiver.locked_reg}
    {^g_lane\[(\d+)\]\.u_receiver\.locked_reg$}
  lock.sync {*u_reader.u_lock_sync.stage1_q_reg}
    {^u_deskew\.g_reader\[(\d+)\]\.u_reader\.u_lock_sync\.stage1_q_reg$}
}
foreach {role glob pattern} $patterns {
  set count 0
  foreach cell [get_cells -quiet $glob] {
    set name [get_full_name $cell]
    if {![regexp $pattern $name -> lane bit]} {
      stop names "$name matches $glob but not $pattern"
    }
    if {$bit eq ""} {
      set bit 0
    }
    set flop($role,$lane,$bit) $cell
    incr count
  }
  puts "$report_name: $count flops for $role"
}
set unmatched {}
foreach lane $lanes {
  foreach bus {write read} {
    foreach bit $pointer_bits {
      foreach end {source sync} {
        if {![info exists flop($bus.$end,$lane,$bit)]} {
          lappend unmatched "lane $lane $bus.$end bit $bit"
        }
      }
    }
  }
  foreach end {source sync} {
    if {![info exists flop(lock.$end,$lane,0)]} {
      lappend unmatched "lane $lane lock.$end"
    }
  }
}
if {[llength $unmatched]} {
  stop names "[llength $unmatched] flops not found, [lrange $unmatched 0 3]"
}
foreach role {write.source write.sync read.source read.sync lock.source lock.sync} {
  set expected [expr {[string match lock.* $role] ? 8 : 8 * [llength $pointer_bits]}]
  if {[llength [array names flop $role,*]] != $expected} {
    stop names "[llength [array names flop $role,*]] flops for $role, expected $expected"
  }
}

# Return {delay cells bounded} for the late path from the source flop's clock pin to the D pin
# of the synchronizer flop.
# The delay is the data arrival less the clock arrival at the source, so that it counts from
# the clock pin as set_max_delay -ignore_clock_latency does.
proc crossing {source sync} {
  set clock_pin [$source find_pin CLK]
  set data_pin [$sync find_pin D]
  if {$clock_pin eq "NULL" || $data_pin eq "NULL"} {
    stop names "[get_full_name $source] has no CLK pin or [get_full_name $sync] no D pin"
  }
  set ends [find_timing_paths -from $clock_pin -to $data_pin -path_delay max]
  if {[llength $ends] != 1} {
    stop paths "no timed path from [get_full_name $clock_pin] to [get_full_name $data_pin]"
  }
  set path_end [lindex $ends 0]
  set path [$path_end path]
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
    stop paths "cannot read the launching clock from the tag [string range [$path tag] 0 60]"
  }
  set launch [clock_arrivals $clock_pin rise]
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  if {![dict exists $launch [list $clock $edge]]} {
    stop paths "no $clock $edge arrival at [get_full_name $clock_pin]"
  }
  set latency [dict get $launch [list $clock $edge]]
  set delay [expr {[$path arrival] - $latency - [[sta::find_clock $clock] time $edge]}]

  # count the cells between the flops
  set cells 0
  foreach pin [$path pins] {
    if {[$pin instance] eq $source} {
      break
    }
    if {[get_property $pin direction] eq "output"} {
      incr cells
    }
  }
  return [list $delay $cells [$path_end is_path_delay]]
}

# judge every bit of the 16 buses
foreach lane $lanes {
  foreach bus {write read} {
    set delays {}
    foreach bit $pointer_bits {
      set source $flop($bus.source,$lane,$bit)
      set sync $flop($bus.sync,$lane,$bit)
      lassign [crossing $source $sync] delay cells bounded
      set delay_ps [expr {$delay * 1e12}]
      lappend delays $delay_ps
      result lane$lane.$bus.bit$bit [expr {$delay_ps <= $max_delay && $bounded}] \
        "[format %.1f $delay_ps] ps through $cells cells, at most [format %.0f $max_delay],\
        [expr {$bounded ? "bounded by set_max_delay" : "no set_max_delay in the SDC"}],\
        [get_full_name $source] to [get_full_name $sync]/D"
    }
    set minimum [tcl::mathfunc::min {*}$delays]
    set maximum [tcl::mathfunc::max {*}$delays]
    set spread [expr {$maximum - $minimum}]
    result lane$lane.$bus.spread [expr {$spread <= $max_spread}] \
      "[format %.1f $spread] ps between bits, at most [format %.0f $max_spread]"
    lappend table [list lane$lane.$bus [llength $delays] $minimum $maximum $spread \
      [expr {$maximum <= $max_delay && $spread <= $max_spread ? "pass" : "FAIL"}]]
  }
}

# report the lock levels, not judged
foreach lane $lanes {
  lassign [crossing $flop(lock.source,$lane,0) $flop(lock.sync,$lane,0)] delay cells
  puts "INFO lane$lane.lock: [ps $delay] ps through $cells cells, not judged"
}

# print the bus table
puts ""
puts [format "%-14s %4s %9s %9s %9s  %s" bus bits min_ps max_ps spread_ps verdict]
foreach row $table {
  lassign $row bus bits minimum maximum spread verdict
  puts [format "%-14s %4d %9.1f %9.1f %9.1f  %s" $bus $bits $minimum $maximum $spread $verdict]
}
puts ""

finish

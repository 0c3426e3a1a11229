# Toulonet-PUD: the shapes that an ECO route left off its zone, from the start and routed databases
#
# Generator of flow/eco_route_zone.txt, the boxes that the next ECO route takes as guides for its
# zone (eco_route.tcl). It runs in two passes:
#   OFF_ZONE_PASS=start   reads OFF_ZONE_START and writes each net's shapes to OFF_ZONE_SHAPES;
#   OFF_ZONE_PASS=routed  reads OFF_ZONE_ROUTED (a database that the ECO stage wrote after its
#                         route) and OFF_ZONE_SHAPES; a net that is new or whose shapes differ was
#                         routed; each of its shapes off the inner zone (its guides, the boxes of
#                         OFF_ZONE_EXTRA if given, grown by OFF_ZONE_MARGIN less OFF_ZONE_CHECK, in
#                         um) is written to OFF_ZONE_OUT as {level x0 y0 x1 y1 net}.
# Every net is read; a net of the start database that the routed one lacks stops the pass.

source [file join [file dirname [info script]] eco_route.tcl]
read_db $::env(OFF_ZONE_[string toupper $::env(OFF_ZONE_PASS)])
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

if {$::env(OFF_ZONE_PASS) eq "start"} {
  set listing [open $::env(OFF_ZONE_SHAPES) w]
  set count 0
  foreach net [signal_nets $block] {
    if {[$net getWire] eq "NULL"} {
      puts $listing [list [$net getName] {}]
    } else {
      puts $listing [list [$net getName] [eco_route::shape_list [eco_route::shapes $net]]]
    }
    incr count
  }
  close $listing
  puts "off zone: $count nets of the start database listed"
  exit
}
if {$::env(OFF_ZONE_PASS) ne "routed"} {
  error "off zone: OFF_ZONE_PASS is start or routed, not $::env(OFF_ZONE_PASS)"
}

set start [dict create]
set listing [open $::env(OFF_ZONE_SHAPES)]
while {[gets $listing line] >= 0} {
  dict set start [lindex $line 0] [lindex $line 1]
}
close $listing
set routed {}
set seen 0
foreach net [signal_nets $block] {
  set name [$net getName]
  set now {}
  if {[$net getWire] ne "NULL"} {
    set now [eco_route::shape_list [eco_route::shapes $net]]
  }
  if {![dict exists $start $name]} {
    lappend routed $name
    continue
  }
  incr seen
  if {$now ne [dict get $start $name]} {
    lappend routed $name
  }
}
if {$seen != [dict size $start]} {
  error "off zone: [expr {[dict size $start] - $seen}] nets of the start database are missing"
}
set margin [expr {round($::env(OFF_ZONE_MARGIN) * $dbu)}]
set check [expr {round($::env(OFF_ZONE_CHECK) * $dbu)}]
set eco_route::bucket [expr {4 * $margin}]
set extra {}
if {[info exists ::env(OFF_ZONE_EXTRA)] && $::env(OFF_ZONE_EXTRA) ne ""} {
  set extra [eco_route::read_boxes $::env(OFF_ZONE_EXTRA)]
}
set inner [eco_route::inner_zone $block $routed $extra [expr {$margin - $check}]]
set off [eco_route::off_zone_shapes $block $routed $inner $check]
set listing [open $::env(OFF_ZONE_OUT) w]
foreach shape $off {
  puts $listing $shape
}
close $listing
puts "off zone: [llength $routed] nets routed or changed, [llength $off] shapes off the zone"

# Toulonet-PUD: the ECO route's own checks (flow/scripts/eco_route.tcl) on the platform's routed gcd
#
# One case a session, since a second detailed_route in one session does not start afresh.
# TEST_ODB is the routed gcd before fill (5_2_route.odb), TEST_OUT a folder for the reports, and
# TEST_CASE one of:
#   plain           every twelfth signal net with guides is routed again: no marker at a routed
#                   net, no special net beside a routed shape off the zone;
#   beside_routed   as plain, with a patch of metal added to the router's wire of the first kept
#                   net that comes back with extra entries, laid on an M2 shape of a routed net:
#                   that net must keep the router's wire and be listed as changed;
#   beside_special  as beside_routed, with a second patch laid on an M2 shape of a net that lies
#                   0.4 um or more from every guide of the routed nets, so that the stage holds it
#                   as a special net: the route must list the patch off the zone and that net as
#                   exposed, as the lane enable ECO then lists it for its project checks.
# The patches are added where the stage compares the router's wire with the kept net's own
# (eco_route::new_rects), so that the test runs the stage's code after the route unchanged.
# The test exits with an error when a case does not end as written above.

source [file join [file dirname [info script]] .. scripts eco_route.tcl]

set test_case $::env(TEST_CASE)
if {$test_case ni {plain beside_routed beside_special}} {
  error "eco_route_gcd: unknown case '$test_case'"
}
read_db $::env(TEST_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(0.3 * $dbu)}]
set check [expr {round(0.1 * $dbu)}]

set to_route [dict create]
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL" || \
      [llength [$net getGuides]] == 0} {
    continue
  }
  if {[incr count] % 12 == 0} {
    dict set to_route [$net getName] 1
  }
}
if {[dict size $to_route] == 0} {
  error "eco_route_gcd: no net to route in $::env(TEST_ODB)"
}

# an M2 shape of a routed net, and one of a net far from every guide of the routed nets
proc m2_shape {net} {
  foreach shape [eco_route::shapes $net] {
    if {[lindex $shape 0] eq {2}} {
      return [list {2} {*}[lrange $shape 1 4]]
    }
  }
  return {}
}
set routed_patch {}
foreach name [dict keys $to_route] {
  set routed_patch [m2_shape [$block findNet $name]]
  if {$routed_patch ne {}} {
    break
  }
}
set far_patch {}
set far_net {}
set reach [expr {round(0.4 * $dbu)}]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || \
      [dict exists $to_route [$net getName]]} {
    continue
  }
  set shapes [eco_route::shapes $net]
  set near 0
  foreach shape $shapes {
    lassign $shape levels x0 y0 x1 y1
    foreach name [dict keys $to_route] {
      foreach guide [[$block findNet $name] getGuides] {
        set box [$guide getBox]
        if {$x0 < [$box xMax] + $reach && [$box xMin] < $x1 + $reach && \
            $y0 < [$box yMax] + $reach && [$box yMin] < $y1 + $reach} {
          set near 1
        }
      }
    }
  }
  if {!$near && [m2_shape $net] ne {}} {
    set far_patch [m2_shape $net]
    set far_net [$net getName]
    break
  }
}
if {$routed_patch eq {} || ($test_case eq "beside_special" && $far_patch eq {})} {
  error "eco_route_gcd: no shape found for the test's patches"
}

set patched_net {}
if {$test_case ne "plain"} {
  rename eco_route::new_rects eco_route::stage_new_rects
  proc eco_route::new_rects {before_wire after_wire} {
    global patched_net routed_patch far_patch test_case
    set added [eco_route::stage_new_rects $before_wire $after_wire]
    if {$patched_net eq {}} {
      set patched_net [[$after_wire getNet] getName]
      lappend added $routed_patch
      if {$test_case eq "beside_special"} {
        lappend added $far_patch
      }
      puts "eco_route_gcd: patches $added given to $patched_net"
    }
    return $added
  }
}

puts "eco_route_gcd: case $test_case, [dict size $to_route] nets to route"
set_routing_layers -signal M2-M7 -clock M2-M7
set result [eco_route::route $block $to_route {} $::env(TEST_OUT)/eco_drc_$test_case 8 $margin \
  $check]
puts "eco_route_gcd: result $result"

set failures {}
if {[dict get $result eco_markers] != 0} {
  lappend failures "[dict get $result eco_markers] markers at routed nets"
}
switch $test_case {
  plain {
    if {[llength [dict get $result exposed]]} {
      lappend failures "special nets beside routed shapes: [dict get $result exposed]"
    }
  }
  beside_routed {
    if {$patched_net eq {}} {
      lappend failures "no kept net came back with extra entries, so no patch was given"
    } elseif {$patched_net ni [dict get $result changed]} {
      lappend failures "$patched_net, patched beside a routed shape, was given its own wire back"
    }
    if {[llength [dict get $result exposed]]} {
      lappend failures "special nets beside routed shapes: [dict get $result exposed]"
    }
  }
  beside_special {
    if {$patched_net eq {}} {
      lappend failures "no kept net came back with extra entries, so no patch was given"
    } elseif {$far_net ni [dict get $result exposed]} {
      lappend failures "$far_net, beside a patch off the zone, is not listed as exposed"
    }
  }
}
if {[llength $failures]} {
  error "eco_route_gcd: case $test_case fails: [join $failures {; }]"
}
puts "eco_route_gcd: case $test_case passes"

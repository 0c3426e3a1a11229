# Toulonet-PUD keep-outs around the V1 cuts inside clock gate pins
#
# The sign-off deck wants 23 nm between the corners of two V1 cuts that both end on 5 nm of M2
# (V1.S.2); the technology LEF gives the router 18 nm, and the router takes a cut inside a pin of
# its own net as no neighbour at all. On r11 both markers of the rule (of 89 windows checked) were
# the router's own V1 on the M1 tail of an ICGx8DC CLK pin, 10 nm corner to corner from the V1
# that the pin's layout has there, under the pin's M2 strap.
#
# Each V1 rectangle of a clock gate's pins gets a V1 obstruction around it, 5 nm wider on every
# side, so that the router's own cuts keep its 18 nm from the obstruction and so 23 nm from the
# cut. Only the masters' abstracts in this database change; the kit's files are not touched.
# The procedure adds each box once, so a database that has them already is left as it is.

proc keep_out_gate_cuts {} {
  set db [ord::get_db]
  set tech [$db getTech]
  set v1 [$tech findLayer V1]
  if {$v1 eq "NULL"} {
    error "the technology has no layer V1"
  }
  set margin [expr {round(0.005 * [$tech getDbUnitsPerMicron])}]
  set masters 0
  set boxes 0
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {![string match ICG* [$master getName]]} {
        continue
      }
      set existing {}
      foreach obs [$master getObstructions] {
        if {[$obs getTechLayer] eq $v1} {
          lappend existing [list [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]]
        }
      }
      set added 0
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach geometry [$mpin getGeometry] {
            if {[$geometry getTechLayer] ne $v1} {
              continue
            }
            set box [list [expr {[$geometry xMin] - $margin}] [expr {[$geometry yMin] - $margin}] \
              [expr {[$geometry xMax] + $margin}] [expr {[$geometry yMax] + $margin}]]
            if {$box in $existing} {
              continue
            }
            odb::dbBox_create $master $v1 {*}$box
            lappend existing $box
            incr added
          }
        }
      }
      if {$added} {
        incr masters
        incr boxes $added
      }
    }
  }
  puts "cut keep-out: $boxes V1 obstructions added on $masters clock gate masters"
}

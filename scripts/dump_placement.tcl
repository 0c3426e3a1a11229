# Placement dump for the layout picture

set odb $::env(PICTURE_ODB)
set out $::env(PICTURE_CSV)
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set stream [open $out w]

# write the die, then every placed instance
set die [$block getDieArea]
puts $stream "die,[expr {[$die xMin] / double($dbu)}],[expr {[$die yMin] / double($dbu)}],[expr {[$die xMax] / double($dbu)}],[expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  # name an unnamed gate after the nets on its pins, which keep the RTL's hierarchy more often
  set name [$inst getName]
  if {[string match _* $name]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match _* [$net getName]]} {
        set name [$net getName]
        break
      }
    }
  }
  puts $stream "$kind,[expr {[$box xMin] / double($dbu)}],[expr {[$box yMin] / double($dbu)}],[expr {[$box xMax] / double($dbu)}],[expr {[$box yMax] / double($dbu)}],$name"
}
foreach term [$block getBTerms] {
  if {[$term getSigType] ne "SIGNAL"} {
    continue
  }
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    puts $stream "pin,[expr {[$box xMin] / double($dbu)}],[expr {[$box yMin] / double($dbu)}],[expr {[$box xMax] / double($dbu)}],[expr {[$box yMax] / double($dbu)}],[$term getName]"
  }
}
close $stream
puts "wrote $out"

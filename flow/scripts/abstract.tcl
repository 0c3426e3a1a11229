# Toulonet-PUD abstract view

source [file join [file dirname [info script]] common.tcl]
read_db $flow_dir/final.odb
file mkdir $flow_dir/views

# write the abstract
# Every layer that holds a shape is blocked over the whole block, so the top level routes over
# it only on the layers above M7.
set view $flow_dir/views/toulonet_pud.lef
write_abstract_lef -bloat_occupied_layers $view

# check that every block pin is in the view
set lef_in [open $view]
set lef_text [read $lef_in]
close $lef_in
set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![regexp -line "^\\s*PIN [string map {[ \\[ ] \\]} [$bterm getName]]\\s*$" $lef_text]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "[llength $missing] block pins are missing from $view: [lrange $missing 0 9]"
}
puts "abstract: wrote $view with [llength [[ord::get_db_block] getBTerms]] pins"

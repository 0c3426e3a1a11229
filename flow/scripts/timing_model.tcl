# Toulonet-PUD Liberty view

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corner.tcl]
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
file mkdir $flow_dir/views $flow_dir/timing_model

# Copy the mode's SDC without set_driving_cell.
# write_timing_model counts the driving cell into every arc, so the view would carry the input
# driver twice at the top level and read hold about 25 ps better than flat timing.
set sdc_in [open [file join $project_dir constraints $mode.sdc]]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
set dropped 0
set continued 0
foreach line [split $sdc_text "\n"] {
  if {$continued || [regexp {^\s*set_driving_cell\s} $line]} {
    set continued [regexp {\\$} $line]
    incr dropped
    continue
  }
  lappend kept $line
}
if {!$dropped} {
  error "found no set_driving_cell in $mode.sdc"
}
set sdc_file $flow_dir/timing_model/${mode}_undriven.sdc
set sdc_out [open $sdc_file w]
puts -nonewline $sdc_out [join $kept "\n"]
close $sdc_out
puts "timing model: left set_driving_cell out of $sdc_file ($dropped lines)"

# Load one corner alone.
# With both corners in one session, the fast view gets the slow corner's clock-to-output, which
# hides hold misses at the top level.
set sdc_files [list $sdc_file]
if {$mode eq "func"} {
  lappend sdc_files [file join $project_dir constraints scan_ports.sdc]
}
load_final $corner $sdc_files

# write the view
set view $flow_dir/views/toulonet_pud_${mode}_${corner}.lib
write_timing_model -library_name toulonet_pud_${mode}_${corner} -cell_name toulonet_pud $view
puts "timing model: wrote $view"

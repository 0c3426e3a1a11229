# Cell count by class

set report_name cell_classes
source [file join [file dirname [info script]] report_common.tcl]

set odb [input REPORT_ODB build/flow/final.odb]
set stage_dir [input STAGE_DIR build/flow]
set synth_odb [input SYNTH_ODB $stage_dir/results/asap7/toulonet_pud/base/1_synth.odb]

# stage databases in flow order
# A cell belongs to the stage from which it is present in every later database. Stages that
# add nothing are read too, so that a cell removed and added again under its old name counts
# where it came back.
set stages [list 1_synth $synth_odb]
foreach stage {2_1_floorplan 2_2_macros 2_3_tapcell 2_4_pdn 2_5_scan_swap 3_1_global_place
    3_2_detail_place 3_3_repair_timing 3_4_scan_stitch 4_1_cts 4_2_cts_repair 4_3_shift_hold
    5_1_global_route 5_2_detail_route 5_2_eco_clock 5_2_eco 5_3_fill} {
  lappend stages $stage $stage_dir/$stage.odb
}
lappend stages report $odb
foreach {stage path} $stages {
  need_file $path
}

# classes by master type, whatever the stage
set type_classes {
  BLOCK         {SRAM macros}
  CORE_WELLTAP  {well taps and end caps}
  CORE_TIEHIGH  {tie cells}
  CORE_TIELOW   {tie cells}
  CORE_SPACER   {fill}
}

# classes by the stage that added the cell and the name that the stage gives it
# The ECO class takes the cells that only the report database holds, so it is empty on the
# flow's own final database. The lane enable ECO names its cells eco_*, and its register flops
# after the RTL register, for the equivalence check.
set name_classes {
  1_synth           {synthesized}                           {*}
  3_1_global_place  {port buffers}                          {input[0-9]* output[0-9]*}
  3_2_detail_place  {clock gate copies}                     {*_copy_[0-9]*}
  3_2_detail_place  {slew and load repair, placement}       {wire[0-9]* load_slew[0-9]*}
  3_3_repair_timing {setup repair, placement}               {rebuffer[0-9]* clone[0-9]* split*}
  3_4_scan_stitch   {scan enable tree}                      {scan_enable_*}
  3_4_scan_stitch   {scan in and out buffers}               {scan_in_buffer[0-9]* scan_out_buffer[0-9]*}
  4_1_cts           {clock tree buffers}                    {clkbuf_* *_root[0-9]* macro_clock_[0-9]*}
  4_1_cts           {clock tree dummy loads}                {clkload[0-9]*}
  4_1_cts           {leaf balance pads}                     {clock_balance_[0-9]*}
  4_2_cts_repair    {setup repair, after the trees}         {rebuffer[0-9]* clone[0-9]* split*}
  4_2_cts_repair    {hold repair, func after the trees}     {hold[0-9]*}
  4_3_shift_hold    {hold repair, shift}                    {hold[0-9]*}
  5_1_global_route  {slew and load repair, global route}    {wire[0-9]* load_slew[0-9]*}
  5_1_global_route  {setup repair, global route}            {rebuffer[0-9]* clone[0-9]* split*}
  5_1_global_route  {hold repair, global route}             {hold[0-9]*}
  5_2_eco_clock     {timing ECO hold pads}                  {eco_hold_[0-9]*}
  report            {ECO level}                             {eco_* u_axi.lane_enable* u_deskew.release_enable_q*}
}

# Return the cells of a database as a dict of name to master and type.
proc read_cells {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    stop inputs "$path holds no design"
  }
  set cells [dict create]
  foreach inst [[$chip getBlock] getInsts] {
    set master [$inst getMaster]
    dict set cells [$inst getName] [list [$master getName] [$master getType]]
  }
  odb::dbDatabase_destroy $db
  return $cells
}

# follow every cell through the stages
set origin [dict create]
set previous [dict create]
foreach {stage path} $stages {
  set cells [read_cells $path]
  set next_origin [dict create]
  set added 0
  set swapped 0
  dict for {name cell} $cells {
    if {[dict exists $origin $name]} {
      dict set next_origin $name [dict get $origin $name]
      if {[lindex [dict get $previous $name] 0] ne [lindex $cell 0]} {
        incr swapped
      }
    } else {
      dict set next_origin $name $stage
      incr added
    }
  }
  set removed [expr {[dict size $previous] - ([dict size $cells] - $added)}]
  puts [format "%s: %-22s %7d cells, %6d added, %5d removed, %5d with a new master" \
    $report_name [file tail $path] [dict size $cells] $added $removed $swapped]
  set origin $next_origin
  set previous $cells
}

# classify the cells of the report database
set classes {}
foreach {type class} $type_classes {
  if {$class ni $classes} {
    lappend classes $class
  }
}
foreach {stage class patterns} $name_classes {
  lappend classes $class
}
foreach class $classes {
  set count($class) 0
}
set unclassified {}
dict for {name cell} $previous {
  lassign $cell master_name type
  set stage [dict get $origin $name]
  if {[dict exists $type_classes $type]} {
    incr count([dict get $type_classes $type])
    continue
  }
  set found ""
  foreach {rule_stage class patterns} $name_classes {
    if {$rule_stage ne $stage} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found $class
        break
      }
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found eq ""} {
    lappend unclassified "$name ($master_name, first in $stage)"
  } else {
    incr count($found)
  }
}

# print the table
puts [format "%-40s %8s" class cells]
set placed 0
set added 0
foreach class $classes {
  puts [format "%-40s %8d" $class $count($class)]
  if {$class ni {{SRAM macros} {well taps and end caps} fill}} {
    incr placed $count($class)
    if {$class ne "synthesized"} {
      incr added $count($class)
    }
  }
}
puts "$report_name: $placed placed cells (taps, fill and macros aside), $added of them added\
  after synthesis"

result classes [expr {[llength $unclassified] == 0}] \
  "[llength $unclassified] of [dict size $previous] cells in no class [lrange $unclassified 0 4]"
finish

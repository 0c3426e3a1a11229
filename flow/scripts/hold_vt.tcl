# Toulonet-PUD hold repair by threshold voltage
#
# A cell of a slower flavour has the same outline and pins, so a swap needs no routing. On each
# path that misses hold at the fast corner, the combinational cell with the most setup slack at the
# slow corner becomes one flavour slower (SLVT to LVT, LVT to RVT), if that slack exceeds a guard.
# Where every combinational cell of the path is RVT already, the register that launches the path
# becomes one flavour slower instead, if the setup slack at its output and at its data inputs
# exceeds the guard: its clock-to-output grows on the paths that it launches, and its setup time
# on the paths that it captures. Clock gates and the clock trees are left alone.

# Return the slower flavour of a master name, or an empty string. SLVT is the fastest flavour,
# then LVT, then RVT.
proc hold_vt_slower {master_name} {
  if {[regsub {_SL$} $master_name {_L} slower]} {
    return $slower
  }
  if {[regsub {_L$} $master_name {_R} slower]} {
    return $slower
  }
  return ""
}

# Return 1 if an instance may be swapped for hold: a combinational standard cell off the clock
# network, with a slower flavour in the libraries.
proc hold_vt_candidate {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|FILL|DECAP)} $name]} {
    return 0
  }
  if {[string match clock_balance_* [$inst getName]] || [string match clkbuf_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  set slower [hold_vt_slower $name]
  return [expr {$slower ne "" && [[ord::get_db] findMaster $slower] ne "NULL"}]
}

# Return 1 if an instance is a launching register with a slower flavour in the libraries.
proc hold_vt_register {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $name]} {
    return 0
  }
  set slower [hold_vt_slower $name]
  return [expr {$slower ne "" && [[ord::get_db] findMaster $slower] ne "NULL"}]
}

# Return the worst setup slack of a register: at its outputs and at its data inputs, in ps.
proc hold_vt_register_setup {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || [get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || ![string is double $slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Print and return the worst hold slack at the fast corner and setup slack at the slow one, in ps.
proc hold_vt_slack {label fast slow} {
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $fast] min]]
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $slow] max]]
  set failing [sta::endpoint_violation_count min]
  puts [format "hold vt: %s: hold %.1f ps at %s (%d endpoints failing at some corner), setup %.1f ps at %s" \
    $label $hold $fast $failing $setup $slow]
  return [list $hold $setup]
}

# Swap cells on the paths under `target` ps of hold at the fast corner, in up to `passes` passes,
# keeping `guard` ps of setup slack at the slow corner on every swapped cell's output. Return a
# dict of instance name to its new master name.
proc hold_vt_repair {fast slow target guard passes} {
  set swapped [dict create]
  set slack [hold_vt_slack "before" $fast $slow]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [find_timing_paths -path_delay min -scenes $fast -slack_max $target \
      -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} {
      break
    }
    # Read every path's pins first: asking for a pin's setup slack updates the timing, and the
    # path ends die with it.
    set paths {}
    foreach path_end $ends {
      lappend paths [lmap point [get_property $path_end points] {get_property $point pin}]
    }
    set path_count [llength $ends]
    unset ends path_end
    set chosen [dict create]
    set stuck 0
    set registers 0
    foreach pins $paths {
      set best ""
      set best_slack 0
      set launch ""
      foreach pin $pins {
        if {$launch eq "" && [get_property $pin direction] eq "output" && \
            ![$pin is_top_level_port]} {
          set launch [sta::sta_to_db_inst [$pin instance]]
        }
        if {[get_property $pin direction] ne "output" || [$pin is_top_level_port] || \
            [get_property $pin is_clock]} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![hold_vt_candidate $inst]} {
          continue
        }
        set setup [get_property $pin slack_max]
        if {$setup > $guard && ($best eq "" || $setup > $best_slack)} {
          set best $inst
          set best_slack $setup
        }
      }
      if {$best eq "" && $launch ne "" && [hold_vt_register $launch]} {
        set setup [hold_vt_register_setup $launch]
        if {$setup ne "" && $setup > $guard} {
          set best $launch
          incr registers
        }
      }
      if {$best eq ""} {
        incr stuck
      } else {
        dict set chosen [$best getName] $best
      }
    }
    dict for {name inst} $chosen {
      set slower [hold_vt_slower [[$inst getMaster] getName]]
      $inst swapMaster [[ord::get_db] findMaster $slower]
      dict set swapped $name $slower
    }
    set slack [hold_vt_slack "pass $pass, $path_count paths, [dict size $chosen] cells\
      swapped ($registers paths by their launching register), $stuck paths with no cell to\
      swap" $fast $slow]
    if {![dict size $chosen]} {
      break
    }
  }
  return $swapped
}

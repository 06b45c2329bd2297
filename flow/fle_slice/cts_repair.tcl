set block [ord::get_db_block]

proc timing_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_pins -quiet [string map {\\ {}} $name]]
  }
  return $pin
}

proc late_arrival {iterm} {
  return [get_property [timing_pin $iterm] arrival_max_rise]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# registers whose outputs reach the macro's inputs through logic alone
proc feeding_registers {macro} {
  set seen [dict create]
  set registers [dict create]
  set pending [signal_inputs $macro]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      dict set registers $inst 1
    } else {
      lappend pending {*}[signal_inputs $inst]
    }
  }
  return [dict keys $registers]
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      return $iterm
    }
  }
  return NULL
}

# nets reached from a net through buffers alone, the same clock at every one
proc buffer_tree {root} {
  set nets [list $root]
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each macro goes back onto the tree of the net that it left, which the clock gates of its
# stage hang on too. Of that tree's nets, the nearest are tried whose drivers lead the mean
# clock of the registers that feed the macro by up to twice the limit, since the wire to the
# macro takes part of the lead back. The first that leaves the macro's own lead within the
# limit at the slow corner is kept, so that the lead covers part of its 50 ps hold.
estimate_parasitics -placement
set lead_limit $::env(FLE_MACRO_LEAD)
set trials 6
dict for {name old_net} $::fle_macro_clocks {
  set macro [$block findInst $name]
  set clock [$macro findITerm clk]
  set arrivals {}
  foreach register [feeding_registers $macro] {
    set pin [clock_pin $register]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      lappend arrivals [late_arrival $pin]
    }
  }
  if {[llength $arrivals] == 0} {
    error "no register feeds macro $name"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  set root [$block findNet $old_net]
  if {$root eq "NULL"} {
    error "clock net $old_net of macro $name is gone"
  }
  lassign [center [$clock getBBox]] pin_x pin_y
  set candidates {}
  foreach net [buffer_tree $root] {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set lead [expr {$mean - [late_arrival $driver]}]
    if {$lead < 0 || $lead > 2 * $lead_limit} {
      continue
    }
    lassign [center [[$driver getInst] getBBox]] x y
    lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
  }
  if {[llength $candidates] == 0} {
    error "no net of the tree of $old_net leads the registers of macro $name"
  }

  set chosen ""
  set best ""
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 [expr {$trials - 1}]] {
    set net [lindex $candidate 1]
    $clock connect $net
    estimate_parasitics -placement
    set lead [expr {$mean - [late_arrival $clock]}]
    puts [format "macro %s: on %s, lead %.1f ps" $name [$net getName] $lead]
    if {$lead >= 0 && $lead <= $lead_limit} {
      set chosen $net
      break
    }
    if {$best eq "" || abs($lead - $lead_limit / 2.0) < abs([lindex $best 0] - $lead_limit / 2.0)} {
      set best [list $lead $net]
    }
    $clock disconnect
  }
  if {$chosen eq ""} {
    set chosen [lindex $best 1]
    $clock connect $chosen
  }
  puts [format "macro %s: %d feeding registers, mean clock %.1f ps, on %s" $name [llength $arrivals] $mean [$chosen getName]]
}

estimate_parasitics -placement
dict for {name old_net} $::fle_macro_clocks {
  set pin [[$block findInst $name] findITerm clk]
  puts [format "macro %s: clock %.1f ps" $name [late_arrival $pin]]
}

# port budgets and propagated clocks follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLE_SDC)
estimate_parasitics -placement
repair_timing_helper

# Hold in scan shift, where scan_en is free and its input budget applies. The functional
# constraints hold scan_en by case analysis, so their repair passes its net by.
set ::env(SIGNOFF_MODE) shift
unset_case_analysis [get_ports scan_en]
read_sdc $::env(FLE_SDC)
estimate_parasitics -placement
puts [format "shift mode before hold repair: hold %.1f ps (fast)" [worst_slack -min -corner fast]]
repair_timing_helper -hold
puts [format "shift mode after hold repair: hold %.1f ps (fast)" [worst_slack -min -corner fast]]
unset ::env(SIGNOFF_MODE)
read_sdc $::env(FLE_SDC)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "after the tree: setup %.1f ps (slow), hold %.1f ps (fast)" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

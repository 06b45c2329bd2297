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
# stage hang on too, through a buffer of its own beside its clock pin, so that its pin's
# load stays off the tree's nets and the registers below them. Of that tree's nets, the
# nearest are tried whose drivers lead the latest clock of the registers that feed the
# macro by a buffer's delay up to three times the limit. The first that leaves the macro's
# lead on every feeding register within the limit at the slow corner is kept, so that the
# lead covers part of its 50 ps hold. The limit stays below the 60 ps allowed, because
# routed wires moved the leads of run R4 by up to 12 ps from these estimates.
estimate_parasitics -placement
set lead_limit $::env(FLE_MACRO_LEAD)
set clock_master [[ord::get_db] findMaster $::env(FLE_CLOCK_BUFFER)]
if {$clock_master eq "NULL"} {
  error "no clock buffer $::env(FLE_CLOCK_BUFFER)"
}
set trials 10
set count 0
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
  set latest [tcl::mathfunc::max {*}$arrivals]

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
    set lead [expr {$latest - [late_arrival $driver]}]
    if {$lead < 0 || $lead > 3 * $lead_limit} {
      continue
    }
    lassign [center [[$driver getInst] getBBox]] x y
    lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
  }
  if {[llength $candidates] == 0} {
    error "no net of the tree of $old_net leads the registers of macro $name"
  }

  set buffer [odb::dbInst_create $block $clock_master fle_macro_clock_buffer_$count]
  set net [odb::dbNet_create $block fle_macro_clock_$count]
  incr count
  $net setSigType CLOCK
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  $clock connect $net

  set chosen ""
  set best ""
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 [expr {$trials - 1}]] {
    set source [lindex $candidate 1]
    $input connect $source
    estimate_parasitics -placement
    set lead [expr {$latest - [late_arrival $clock]}]
    puts [format "macro %s: on %s, lead %.1f ps" $name [$source getName] $lead]
    if {$lead >= 0 && $lead <= $lead_limit} {
      set chosen $source
      break
    }
    if {$best eq "" || abs($lead - $lead_limit / 2.0) < abs([lindex $best 0] - $lead_limit / 2.0)} {
      set best [list $lead $source]
    }
    $input disconnect
  }
  if {$chosen eq ""} {
    set chosen [lindex $best 1]
    $input connect $chosen
  }
  puts [format "macro %s: %d feeding registers, mean clock %.1f ps, latest %.1f ps, on %s" $name [llength $arrivals] $mean $latest [$chosen getName]]
}
global_connect

estimate_parasitics -placement
dict for {name old_net} $::fle_macro_clocks {
  set pin [[$block findInst $name] findITerm clk]
  puts [format "macro %s: clock %.1f ps" $name [late_arrival $pin]]
}

# Port budgets count from the mean clock of the registers on port paths, and every such
# register must stay within 50 ps of that mean at each corner. Clock gates are left out, as
# their registers count instead. The registers of the north band sit at the far end of the
# tree from the south clock pin.
set port_band $::env(FLE_PORT_BAND)
set port_inputs {}
foreach port [get_ports -quiet *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input" && $name ni {clk rst_n scan_en test_mode}} {
    lappend port_inputs $port
  }
}
set port_registers [dict create]
foreach pin [get_fanout -from $port_inputs -endpoints_only -flat] {
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] == 0} {
    continue
  }
  set inst [$block findInst [string map {\\ {}} [get_full_name $cell]]]
  if {$inst ne "NULL"} {
    dict set port_registers $inst 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] == 0} {
    continue
  }
  set inst [$block findInst [string map {\\ {}} [get_full_name $cell]]]
  if {$inst ne "NULL"} {
    dict set port_registers $inst 1
  }
}
set port_clocks {}
foreach inst [dict keys $port_registers] {
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [clock_pin $inst]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    lappend port_clocks $pin
  }
}
if {[llength $port_clocks] == 0} {
  error "no registers found on port paths"
}
set arrivals {}
foreach pin $port_clocks {
  lappend arrivals [late_arrival $pin]
}
set port_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "port registers: %d, mean clock %.1f ps, spread %.1f to %.1f ps" [llength $port_clocks] \
  $port_mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# worst clock-pin slew on a net, at the slow corner
proc worst_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm isClocked]} {
      set slew [get_property [timing_pin $iterm] slew_max_rise]
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

set clock_slew $::env(FLE_CLOCK_SLEW)
set tree_nets [buffer_tree [$block findNet clk]]
set tree [dict create]
foreach net $tree_nets {
  dict set tree $net 1
}

# Strays are grouped by the leaf net that they hang on, and each group gets a clock buffer
# at its centre, fed from the nearest net of the tree that leads the
# mean by about a buffer's delay. A group that no such net brings nearer stays as it was.
set groups [dict create]
foreach pin $port_clocks {
  set arrival [late_arrival $pin]
  if {abs($arrival - $port_mean) <= $port_band} {
    continue
  }
  set old_net [$pin getNet]
  if {![dict exists $tree $old_net]} {
    puts [format "port register %s: %.1f ps, behind a clock gate, left" [[$pin getInst] getName] $arrival]
    continue
  }
  dict lappend groups $old_net $pin
}

proc group_error {pins mean} {
  set worst 0
  foreach pin $pins {
    set worst [expr {max($worst, abs([late_arrival $pin] - $mean))}]
  }
  return $worst
}

set added 0
dict for {old_net pins} $groups {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [center [[$pin getInst] getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set group_x [expr {int($sum_x / [llength $pins])}]
  set group_y [expr {int($sum_y / [llength $pins])}]
  set before [group_error $pins $port_mean]

  set candidates {}
  foreach net $tree_nets {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set lead [expr {$port_mean - [late_arrival $driver]}]
    if {$lead < $port_band || $lead > 6 * $port_band} {
      continue
    }
    lassign [center [[$driver getInst] getBBox]] x y
    lappend candidates [list [expr {abs($x - $group_x) + abs($y - $group_y)}] $net]
  }

  set buffer [odb::dbInst_create $block $clock_master fle_port_clock_buffer_$added]
  set net [odb::dbNet_create $block fle_port_clock_$added]
  $net setSigType CLOCK
  $buffer setLocation $group_x $group_y
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }

  set best [list $before ""]
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 19] {
    set source [lindex $candidate 1]
    $input disconnect
    $input connect $source
    estimate_parasitics -placement
    set error [group_error $pins $port_mean]
    set slew [expr {max([worst_slew $net], [worst_slew $source])}]
    puts [format "  from %s: %.1f ps from the mean, slew %.1f ps" [$source getName] $error $slew]
    if {$slew > $clock_slew} {
      continue
    }
    if {$error < [lindex $best 0]} {
      set best [list $error $source]
    }
    if {$error <= $port_band / 2.0} {
      break
    }
  }

  $input disconnect
  if {[lindex $best 1] eq ""} {
    foreach pin $pins {
      $pin disconnect
      $pin connect $old_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    puts [format "port registers on %s: %d, %.1f ps from the mean, left" [$old_net getName] [llength $pins] $before]
    continue
  }
  $input connect [lindex $best 1]
  estimate_parasitics -placement
  puts [format "port registers on %s: %d, %.1f ps from the mean, now %.1f ps behind %s on %s" \
    [$old_net getName] [llength $pins] $before [group_error $pins $port_mean] [$buffer getName] [[lindex $best 1] getName]]
  incr added
}
global_connect
puts "port register buffers added: $added"

# Chains along the leaves of the tree, before any repair, where flow/fle_slice/hold.mk turns
# it on (FLE_SCAN_LEAVES); else placement's chains stand.
if {$::env(FLE_SCAN_LEAVES)} {
  source $::env(FLE_FLOW)/fle_slice/scan_leaves.tcl
} else {
  file copy -force $::env(FLE_CHAINS_IN) $::env(FLE_CHAINS)
}

# port budgets and propagated clocks follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLE_SDC)
estimate_parasitics -placement
# Registers joined by a direct path share a leaf, where flow/fle_slice/hold.mk turns it on.
if {$::env(FLE_LEAF_SHARE)} {
  source $::env(FLE_FLOW)/fle_slice/leaf_share.tcl
  estimate_parasitics -placement
}
if {$::env(FLE_HOLD_DELAY_CELLS)} {
  # Hold is repaired with the kit's delay cells, as in the top: a buffer gives about 10 ps
  # at the fast corner, so a path 40 ps short took four of them. The platform's list bars
  # the delay cells for congestion, which the slice's 24% logic density doesn't have.
  repair_timing_helper -setup
  unset_dont_use $::env(FLE_HOLD_CELLS)
  repair_timing_helper -hold
} else {
  repair_timing_helper
}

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

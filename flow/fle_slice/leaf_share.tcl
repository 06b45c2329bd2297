# Registers joined by a direct flop-to-flop path share a leaf of the tree where placement
# allows (release 1.1's hold-cell work, item 3). The tree builder clusters the sinks by
# place alone, so a register and the register that feeds it can hang on two leaves whose
# clocks differ by more than the clock-to-output; the hold repair then pads the path.
#
# Sourced from cts_repair.tcl after the tree, the port register buffers and the scan
# stitch along the leaves, with the constraints read again on propagated clocks. For each
# register input (D or SI) that is driven by another register's output through inverters
# and buffers alone, and misses hold by the hold repair's margin (HOLD_SLACK_MARGIN), the
# capturing register's clock pin moves to the launching register's leaf when:
#   - both leaves hang below the same clock gate (or both on the ungated clock), so the
#     register keeps its gated clock;
#   - the capturing register lies within FLE_LEAF_SHARE_REACH um of that leaf's driver,
#     and the leaf takes at most FLE_LEAF_SHARE_GAIN registers more than the tree gave it;
#   - neither register is a port register, a macro's feeding register or a latch, whose
#     clocks the steps above set on purpose;
#   - after the move, the worst hold slack over the register's inputs and over the inputs
#     that it feeds improves, their worst setup slack stays above FLE_LEAF_SHARE_SETUP ps,
#     and the leaf's worst clock slew stays within FLE_CLOCK_SLEW; else the move is undone.
# Expects from cts_repair.tcl: timing_pin, clock_pin, signal_inputs, worst_slew,
# $port_clocks.
set reach [expr {$::env(FLE_LEAF_SHARE_REACH) * [$block getDbUnitsPerMicron]}]
set gain_limit $::env(FLE_LEAF_SHARE_GAIN)
set gains [dict create]
set setup_floor $::env(FLE_LEAF_SHARE_SETUP)
set share_slew $::env(FLE_CLOCK_SLEW)

# the instance that drives a net, or NULL
proc share_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the net that a leaf's buffers hang from: a clock gate's output or the clock port's net
proc gate_root {net} {
  while {1} {
    set inst [share_driver $net]
    if {$inst eq "NULL"} {
      return $net
    }
    if {![regexp {^(BUF|CLKBUF|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
}

# the register whose output reaches a net through inverters and buffers alone, or NULL
proc launching_register {net} {
  for {set hops 0} {$hops < 5 && $net ne "NULL"} {incr hops} {
    set inst [share_driver $net]
    if {$inst eq "NULL"} {
      return NULL
    }
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return $inst
    }
    if {![regexp {^(INV|BUF)} [$master getName]]} {
      return NULL
    }
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return NULL
}

proc data_inputs {inst} {
  set pins {}
  foreach name {D SI} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# register inputs that a register's output reaches through inverters and buffers alone
proc fed_inputs {inst} {
  set found {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [list [$iterm getNet] 0]
    }
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net hops
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isSequential] && [lsearch {D SI} [[$iterm getMTerm] getName]] >= 0} {
        lappend found $iterm
      } elseif {$hops < 4 && [regexp {^(INV|BUF)} [$master getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$hops + 1}]]
          }
        }
      }
    }
  }
  return $found
}

proc worst_of {pins property} {
  set worst 1e9
  foreach iterm $pins {
    set pin [timing_pin $iterm]
    if {[llength $pin] == 0} {
      continue
    }
    set value [get_property $pin $property]
    if {$value ne "" && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# registers whose outputs reach a macro's inputs through logic alone
proc share_feeding {macro} {
  set seen [dict create]
  set registers [dict create]
  set pending [signal_inputs $macro]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set inst [share_driver $net]
    if {$inst eq "NULL"} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      dict set registers $inst 1
    } else {
      lappend pending {*}[signal_inputs $inst]
    }
  }
  return [dict keys $registers]
}

# registers whose clocks the earlier steps set on purpose
set fixed [dict create]
foreach pin $port_clocks {
  dict set fixed [$pin getInst] 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    foreach register [share_feeding $inst] {
      dict set fixed $register 1
    }
  }
}

estimate_parasitics -placement
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [regexp {^(DHL|DLL)} [$master getName]] || [dict exists $fixed $inst]} {
    continue
  }
  set clock [clock_pin $inst]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  foreach iterm [data_inputs $inst] {
    set source [launching_register [$iterm getNet]]
    if {$source eq "NULL" || $source eq $inst || [dict exists $fixed $source]
        || [regexp {^(DHL|DLL)} [[$source getMaster] getName]]} {
      continue
    }
    set source_clock [clock_pin $source]
    if {$source_clock eq "NULL" || [$source_clock getNet] eq "NULL" || [$source_clock getNet] eq [$clock getNet]} {
      continue
    }
    set slack [worst_of [list $iterm] slack_min]
    if {$slack >= $::env(HOLD_SLACK_MARGIN)} {
      continue
    }
    lappend candidates [list $slack $inst [$source_clock getNet]]
  }
}
puts "leaf sharing: [llength $candidates] register inputs within $::env(HOLD_SLACK_MARGIN) ps of a hold miss from a register on another leaf"

set moved 0
set tried 0
set reasons [dict create gate 0 reach 0 gain 0 worse 0 setup 0 slew 0]
foreach candidate [lsort -real -index 0 $candidates] {
  lassign $candidate slack inst leaf
  set clock [clock_pin $inst]
  set old_leaf [$clock getNet]
  if {$old_leaf eq $leaf} {
    continue
  }
  if {[gate_root $old_leaf] ne [gate_root $leaf]} {
    dict incr reasons gate
    continue
  }
  set leaf_driver [share_driver $leaf]
  if {$leaf_driver eq "NULL"} {
    dict incr reasons gate
    continue
  }
  set dbox [$leaf_driver getBBox]
  set rbox [$inst getBBox]
  set distance [expr {abs(([$dbox xMin] + [$dbox xMax]) / 2 - ([$rbox xMin] + [$rbox xMax]) / 2)
                      + abs(([$dbox yMin] + [$dbox yMax]) / 2 - ([$rbox yMin] + [$rbox yMax]) / 2)}]
  if {$distance > $reach} {
    dict incr reasons reach
    continue
  }
  if {[dict exists $gains $leaf] && [dict get $gains $leaf] >= $gain_limit} {
    dict incr reasons gain
    continue
  }
  set judged [concat [data_inputs $inst] [fed_inputs $inst]]
  set hold_before [worst_of $judged slack_min]
  set setup_before [worst_of $judged slack_max]
  incr tried
  $clock disconnect
  $clock connect $leaf
  estimate_parasitics -placement
  set hold_after [worst_of $judged slack_min]
  set setup_after [worst_of $judged slack_max]
  set why ""
  if {$hold_after <= $hold_before} {
    set why worse
  } elseif {$setup_after < min($setup_floor, $setup_before)} {
    set why setup
  } elseif {[worst_slew $leaf] > $share_slew} {
    set why slew
  }
  if {$why ne ""} {
    dict incr reasons $why
    $clock disconnect
    $clock connect $old_leaf
    estimate_parasitics -placement
    continue
  }
  incr moved
  dict incr gains $leaf
  if {[dict exists $gains $old_leaf]} {
    dict incr gains $old_leaf -1
  }
}
puts "leaf sharing: $moved registers moved to their launching register's leaf of $tried tried;\
 left: [join [lmap {key value} $reasons {format "%s %d" $key $value}] {, }]"

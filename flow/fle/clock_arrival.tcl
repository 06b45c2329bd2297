proc timing_pin_name {iterm} {
  string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# rising clk at a pin, midway between early and late, in ps; empty where clk does not reach
proc clk_arrival {iterm corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins [timing_pin_name $iterm]]}
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The branch of the trunk that clocks a pin, through the tree, its gates and delay lines:
# a slice's index for its leaf and its tap in the south strip, north_N for the Nth tap of
# the north strip; -1 for none.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[regexp {^clk_(?:tap|leaf)_((?:north_)?\d+)$} [$net getName] -> index]} {
      return $index
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return -1
    }
    set inst [$driver getInst]
    set input NULL
    foreach pin {A CLK} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
        set input $candidate
        break
      }
    }
    if {$input eq "NULL"} {
      return -1
    }
    set net [$input getNet]
  }
  return -1
}

# clock pins of the top's registers and latches by branch; clock gates are no registers
proc registers_by_branch {} {
  set branches [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set index [clock_branch $clock]
    if {$index ne "-1"} {
      dict lappend branches $index $clock
    }
  }
  return $branches
}

proc slice_clock_pin {index} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^g_slice\\\\?\\\[$index\\\\?\\\]\\." [$inst getName]]} {
      return [$inst findITerm clk]
    }
  }
  error "no slice $index"
}

# the slices whose pins a branch is balanced to: its own slice, or for a tap of the north
# strip the two beside its channel
proc branch_slices {branch} {
  if {[regexp {^north_(\d+)$} $branch -> index]} {
    return [list [expr {2 * $index}] [expr {2 * $index + 1}]]
  }
  return [list $branch]
}

# the mean arrival at the clock pins of a branch's slices
proc branch_pin_arrival {branch corner} {
  mean [lmap index [branch_slices $branch] {clk_arrival [slice_clock_pin $index] $corner}]
}

# the slice's own mean register arrival at a corner, from its routed view
proc slice_latency {corner} {
  set file [open "$::env(FLE_SLICE_LATENCY)_$corner.latency"]
  set text [read $file]
  close $file
  if {![regexp {mean_clock_arrival (\S+)} $text -> latency]} {
    error "no mean clock arrival in the slice's $corner view"
  }
  return $latency
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# each branch at both corners: the slice pin, the slice's registers behind it, and the
# spread and mean of the top's registers
proc report_branches {registers channel} {
  foreach corner {slow fast} {
    set latency [slice_latency $corner]
    foreach index [lsort -dictionary [dict keys $registers]] {
      set pin [branch_pin_arrival $index $corner]
      set arrivals {}
      foreach clock [dict get $registers $index] {
        set arrival [clk_arrival $clock $corner]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
      puts $channel [format "branch %s %s: slice pin %.1f, slice registers %.1f, top registers %d at %.1f to %.1f, mean %.1f, off %+.1f ps" \
        $index $corner $pin [expr {$pin + $latency}] [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals] [mean $arrivals] [expr {[mean $arrivals] - $pin - $latency}]]
    }
  }
}

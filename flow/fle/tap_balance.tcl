# Delay lines ahead of the taps are sized in the tree's step on estimated wires. Once
# routed, the north strip's registers came 23.5 to 46.2 ps ahead of the slices' own in
# run T4 (flat skew 106.0 ps at SS), since the estimates priced the long nets up the
# channels higher than extraction did. Here each branch is balanced again on the routed
# and extracted wires: buffers go in ahead of a tap that comes early, or come out of its
# delay line where it comes late, for the smallest of the larger offset of the two corners.
# The router then takes the changed nets.

proc branch_offsets_now {branch} {
  set offsets {}
  set clocks [dict get $::fle_branch_registers $branch]
  foreach corner {slow fast} {
    set arrivals {}
    foreach clock $clocks {
      set arrival [clk_arrival $clock $corner]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    lappend offsets [expr {[mean $arrivals] - [branch_pin_arrival $branch $corner] - [slice_latency $corner]}]
  }
  return $offsets
}

proc worst_offset {offsets} {
  tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]
}

# the delay buffer just ahead of a tap, or NULL
proc delay_ahead {tap} {
  set driver [net_driver [[$tap findITerm A] getNet]]
  if {$driver eq "NULL" || ![string match clk_delay_* [[$driver getInst] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

proc drop_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  unset_dont_touch [list [$buffer getName] [$output getName] [$input getName]]
  lappend ::fle_released [$input getName]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  [$buffer findITerm A] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

set block [ord::get_db_block]
set ::fle_eco_edits 0
set ::fle_branch_registers [registers_by_branch]
foreach branch [lsort -dictionary [dict keys $::fle_branch_registers]] {
  set tap [$block findInst "clk_tap_${branch}_buffer"]
  if {$tap eq "NULL"} {
    error "no tap buffer for branch $branch"
  }
  set offsets [branch_offsets_now $branch]
  set before $offsets
  unset_dont_touch [list [$tap getName]]
  set ::fle_released {}
  set added 0
  set removed 0
  while {$added + $removed < 20} {
    if {[tcl::mathop::+ {*}$offsets] < 0} {
      set tap_input [$tap findITerm A]
      set held [[$tap_input getNet] getName]
      unset_dont_touch [list $held]
      lappend ::fle_released $held
      set name "clk_delay_eco_${branch}_$added"
      set box [$tap_input getBBox]
      insert_buffer -buffer_cell $::env(FLE_DELAY_BUFFER) -load_pins [get_pins [timing_pin_name $tap_input]] \
        -buffer_name "${name}_buffer" -net_name $name \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
      set trial [branch_offsets_now $branch]
      if {[worst_offset $trial] >= [worst_offset $offsets]} {
        drop_buffer [delay_ahead $tap]
        break
      }
      set_dont_touch [list "${name}_buffer" $name]
      incr added
    } else {
      set buffer [delay_ahead $tap]
      if {$buffer eq "NULL"} {
        break
      }
      set saved [list [[$buffer getMaster] getName] [[[$buffer findITerm A] getNet] getName]]
      drop_buffer $buffer
      set trial [branch_offsets_now $branch]
      if {[worst_offset $trial] >= [worst_offset $offsets]} {
        lassign $saved master input
        set tap_input [$tap findITerm A]
        set name "clk_delay_eco_${branch}_back"
        insert_buffer -buffer_cell $master -load_pins [get_pins [timing_pin_name $tap_input]] \
          -buffer_name "${name}_buffer" -net_name $name
        set_dont_touch [list "${name}_buffer" $name]
        break
      }
      incr removed
    }
    set offsets $trial
  }
  set_dont_touch [list [$tap getName] [[[$tap findITerm A] getNet] getName]]
  foreach name [lsort -unique $::fle_released] {
    if {[$block findNet $name] ne "NULL"} {
      set_dont_touch [list $name]
    }
  }
  incr ::fle_eco_edits [expr {$added + $removed}]
  puts [format "eco tap %s: %d buffers added, %d removed, offsets %+.1f %+.1f ps (slow fast), were %+.1f %+.1f" \
    $branch $added $removed {*}$offsets {*}$before]
}

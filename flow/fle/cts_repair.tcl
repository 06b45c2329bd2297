source $::env(FLE_FLOW)/fle/clock_arrival.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc chain_input {inst} {
  foreach pin {SI D} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no scan input"
}

# chain definitions from placement, one list of {kind name} a chain
set chains [dict create]
set definitions [open $::env(FLE_CHAINS_IN)]
set header [gets $definitions]
while {[gets $definitions line] >= 0} {
  if {[regexp {^(\d+) \d+ (\S+) (.*)$} $line -> chain kind rest]} {
    dict lappend chains $chain [list $kind $rest]
  }
}
close $definitions

# A lockup latch stands on the branch of the flop that launches into it, so that its
# output changes only while that branch's clock is low. The placed latches take their
# launching flop's leaf of the tree and move beside that flop, so that their clock wire
# stays short, and a latch goes in wherever a chain still passes between flops on
# different branches. A slice's scan output already leaves through the slice's own lockup
# latch, so a top flop after it needs none.
set latch_master [$db findMaster $::env(FLE_LOCKUP_CELL)]
set added 0
set rewired 0
set slice_crossings 0
set synchronizer_crossings 0
set output [open $::env(FLE_CHAINS) w]
puts $output $header
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  set launch ""
  set launch_branch -1
  set pending_latch ""
  foreach item [dict get $chains $chain] {
    lassign $item kind rest
    switch $kind {
      slice {
        regexp {^(\S+) } $rest -> name
        regexp {\[(\d+)\]} [string map {\\ {}} $name] -> launch_branch
        set launch ""
        puts $output "$chain $position slice $rest"
      }
      lockup {
        set latch [$block findInst $rest]
        set pending_latch $latch
        if {$launch ne ""} {
          [$latch findITerm CLK] disconnect
          [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
          $latch setLocation {*}[$launch getLocation]
          $latch setPlacementStatus PLACED
          incr rewired
        }
        puts $output "$chain $position lockup $rest"
      }
      flop {
        set flop [$block findInst $rest]
        set branch [clock_branch [$flop findITerm CLK]]
        if {$branch ne $launch_branch && $pending_latch eq ""} {
          if {$launch eq ""} {
            incr slice_crossings
          } elseif {[string match {*sync.stage\[0\]*} [string map {\\ {}} [$launch getName]]]} {
            # A synchronizer's first stage must feed its second stage and nothing else, so
            # no latch follows it; shift hold repair covers this crossing.
            incr synchronizer_crossings
          } else {
            # placement's latches take the same names, at their own positions
            set name "scan_lockup_${chain}_$position"
            set copy 0
            while {[$block findInst $name] ne "NULL"} {
              set name "scan_lockup_${chain}_${position}_[incr copy]"
            }
            set latch [odb::dbInst_create $block $latch_master $name]
            set input [chain_input $flop]
            set net [$input getNet]
            $input disconnect
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            set link [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $link
            $input connect $link
            $latch setLocation {*}[$launch getLocation]
            $latch setPlacementStatus PLACED
            puts $output "$chain $position lockup $name"
            incr position
            incr added
          }
        }
        puts $output "$chain $position flop $rest"
        set launch $flop
        set launch_branch $branch
        set pending_latch ""
      }
      default {
        puts $output "$chain $position $kind $rest"
      }
    }
    incr position
  }
}
close $output
global_connect
puts "lockup latches: $added added, $rewired moved to their launching flop and its leaf, $slice_crossings chains leave their slice onto another branch through the slice's own latch, $synchronizer_crossings leave a synchronizer's first stage without one"

# Each branch's top registers are brought to the slice's mean register arrival behind its
# pin by a delay line, ahead of the tap where they come early and ahead of the slice pin
# where they come late, of the length that leaves the larger of the two corners' offsets
# smallest. The top's tree has more wire than the slice's, so it slows less from the fast
# corner to the slow one, and no length meets both corners exactly.
set ::clock_tree_built 1
read_sdc $::env(FLE_SDC)
estimate_parasitics -placement

# offsets of a branch at both corners, its tree under the tap taken as fixed
proc branch_offsets {index tree} {
  set tap_input [[[ord::get_db_block] findInst "clk_tap_${index}_buffer"] findITerm A]
  set offsets {}
  foreach corner {slow fast} {
    lappend offsets [expr {[clk_arrival $tap_input $corner] + [dict get $tree $corner] \
      - [branch_pin_arrival $index $corner] - [slice_latency $corner]}]
  }
  return $offsets
}

proc worst {offsets} {
  tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]
}

# a delay buffer ahead of a pin, placed at the pin; the slice's clock pin takes the
# trunk's buffer, since the slice's own arcs grow with the slew at that pin
proc delay_buffer {iterm cell name} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  insert_buffer -buffer_cell $cell -load_pins [get_pins [timing_pin_name $iterm]] \
    -buffer_name "${name}_buffer" -net_name $name -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  return [[net_driver [$iterm getNet]] getInst]
}

# the buffer just ahead of a pin taken out again
proc remove_delay_buffer {iterm} {
  set output [$iterm getNet]
  set buffer [[net_driver $output] getInst]
  set input [[$buffer findITerm A] getNet]
  $iterm disconnect
  $iterm connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# The slices' own taps come first, since they may move a slice pin, which the taps of the
# north strip are then balanced to.
set registers [registers_by_branch]
set lines 0
foreach index [lsort -dictionary [dict keys $registers]] {
  set tap [$block findInst "clk_tap_${index}_buffer"]
  set tap_input [$tap findITerm A]
  set slices [branch_slices $index]
  set slice_pin [slice_clock_pin [lindex $slices 0]]
  set tree {}
  foreach corner {slow fast} {
    set arrivals {}
    foreach clock [dict get $registers $index] {
      set arrival [clk_arrival $clock $corner]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    dict set tree $corner [expr {[mean $arrivals] - [clk_arrival $tap_input $corner]}]
  }
  set offsets [branch_offsets $index $tree]
  set counts {tap 0 slice 0}
  set held [list [$tap getName] [[$tap_input getNet] getName] [[$slice_pin getNet] getName]]
  unset_dont_touch $held
  while {[tcl::mathop::+ {*}[dict values $counts]] < 40} {
    set side [expr {[tcl::mathop::+ {*}$offsets] < 0 || [llength $slices] > 1 ? "tap" : "slice"}]
    set pin [expr {$side eq "tap" ? $tap_input : $slice_pin}]
    set cell [expr {$side eq "tap" ? $::env(FLE_DELAY_BUFFER) : $::env(FLE_TRUNK_BUFFER)}]
    delay_buffer $pin $cell "clk_delay_${side}_${index}_[dict get $counts $side]"
    estimate_parasitics -placement
    set trial [branch_offsets $index $tree]
    if {[worst $trial] >= [worst $offsets]} {
      remove_delay_buffer $pin
      estimate_parasitics -placement
      break
    }
    set offsets $trial
    dict incr counts $side
  }
  set_dont_touch $held
  puts [format "branch %s: delay line of %d buffers ahead of the tap and %d ahead of the slice pin, offsets %+.1f ps (slow) %+.1f ps (fast)" \
    $index [dict get $counts tap] [dict get $counts slice] {*}$offsets]
  incr lines [tcl::mathop::+ {*}[dict values $counts]]
}
foreach inst [$block getInsts] {
  if {[string match clk_delay_* [$inst getName]]} {
    set_dont_touch [$inst getName]
    set_dont_touch [[[$inst findITerm Y] getNet] getName]
  }
}
detailed_placement
puts "delay lines: $lines buffers"

# Timing repair under the constraints read again, with the tree built. Every port path
# pays the derates on about 0.8 ns of insertion delay, against a minimum delay of zero
# outside, so each of the 2,300 key and result bits needs hold cells. With buffers alone
# that took over half as many cells as the top has, so the kit's delay cells, which the
# platform's list bars, are freed for hold.
estimate_parasitics -placement
repair_timing_helper -setup
unset_dont_use $::env(FLE_HOLD_CELLS)
repair_timing_helper -hold -max_buffer_percent $::env(FLE_HOLD_BUFFER_PERCENT)

# Design rules and hold in scan shift, where scan_en and the scan inputs are free and their
# input budget applies. The functional constraints hold them by case analysis, which
# reading the shift constraints over them leaves in place, so it is lifted first. The
# copies of the clock gates load scan_en further, and its slew keeps a margin for the
# wires of routing, since no later repair sees scan_en free.
set ::env(SIGNOFF_MODE) shift
unset_case_analysis [get_ports {scan_en scan_in*}]
read_sdc $::env(FLE_SDC)
estimate_parasitics -placement
set ::env(SLEW_MARGIN) $::env(FLE_SHIFT_SLEW_MARGIN)
repair_design_helper
unset ::env(SLEW_MARGIN)
puts [format "shift mode before hold repair: hold %.1f ps (fast)" [worst_slack -min -corner fast]]
repair_timing_helper -hold -max_buffer_percent $::env(FLE_HOLD_BUFFER_PERCENT)
puts [format "shift mode after hold repair: hold %.1f ps (fast)" [worst_slack -min -corner fast]]
unset ::env(SIGNOFF_MODE)
read_sdc $::env(FLE_SDC)

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_branches [registers_by_branch] stdout
puts [format "after the tree: setup %.1f ps (slow), hold %.1f ps (fast)" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

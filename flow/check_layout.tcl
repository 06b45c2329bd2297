source $::env(FLE_FLOW)/load_stage.tcl
set block [ord::get_db_block]
set report [open $::env(FLE_REPORT) w]
set failures 0

proc fail {text} {
  global report failures
  puts $report "FAIL $text"
  puts "FAIL $text"
  incr failures
}

# a legal placement, every row filled once the fill is in
if {[catch {check_placement -verbose -report_file_name $::env(FLE_REPORT).placement} message]} {
  fail "placement is illegal: $message"
}

# cells by threshold, without taps and fill
set dbu [$block getDbUnitsPerMicron]
set counts [dict create L 0 R 0 SL 0]
set area 0.0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr fill
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts $report [format "cells %d, area %.1f um2 without taps and fill, fill cells %d" $cells $area $fill]
puts $report [format "threshold LVT %d RVT %d SLVT %d, SLVT %.1f%%" [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
if {$share > 35.0} {
  fail [format "SLVT is %.1f%% of the cells" $share]
}

# cells that drive register clock pins, the tree's leaves
set leaves [dict create]
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {![$iterm isClocked]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        dict set leaves [[$driver getInst] getName] 1
      }
    }
    break
  }
}
puts $report "cells driving clock pins [dict size $leaves]"
if {[dict size $leaves] < 2} {
  fail "no clock tree"
}

# every signal net wired once routed
if {$::env(FLE_STAGE) in {route final}} {
  set open 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr open
    }
  }
  puts $report "signal nets without wires $open"
  if {$open > 0} {
    fail "$open signal nets are not routed"
  }
}

puts $report "failures $failures"
close $report
if {$failures > 0} {
  exit 1
}

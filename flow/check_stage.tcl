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

# every query of the constraints must find something
set ::fle_unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::fle_unchecked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::fle_unchecked_COMMAND {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::fle_unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(FLE_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command {}
  rename ::fle_unchecked_$command ::$command
}
foreach query $::fle_unmatched {
  fail "constraint matches nothing: $query"
}
source $::env(LAYER_PARASITICS_FILE)

# every endpoint timed; before stitching, the scan inputs are still open
check_setup -verbose -unconstrained_endpoints > $::env(FLE_REPORT).setup
set setup [open $::env(FLE_REPORT).setup]
set unconstrained 0
set listed 0
foreach line [split [read $setup] "\n"] {
  if {[regexp {There (are|is) (\d+) unconstrained endpoint} $line -> _ count]} {
    set listed 1
  } elseif {$listed && [regexp {^\s+(\S+)$} $line -> pin]} {
    if {$::env(FLE_STAGE) eq "floorplan" && [string match */SI $pin]} {
      continue
    }
    incr unconstrained
  } else {
    set listed 0
  }
}
close $setup
if {$unconstrained > 0} {
  fail "$unconstrained unconstrained endpoints, see [file tail $::env(FLE_REPORT)].setup"
}

# macros placed, inside the core, on the grid, facing west and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  # mirrored about the y axis, a macro keeps its pins on a side edge
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is turned [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts $report "macros [llength $macros]"

# every supply pin on a supply net, and each supply net joined
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supplies < 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  fail "$open_supplies supply pins are unconnected"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName] -error_file $::env(FLE_REPORT).[$net getName]} message]} {
    fail "supply [$net getName] is not joined: $message"
  }
}

# cells, macros and their share of the core
set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "core %.1f um2, %d cells with taps %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $core_area $cell_count $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# after placement: a legal placement and the threshold mix
if {$::env(FLE_STAGE) eq "place"} {
  if {[catch {check_placement -verbose -report_file_name $::env(FLE_REPORT).placement} message]} {
    fail "placement is illegal: $message"
  }
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
      dict incr counts $vt
    }
  }
  set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  puts $report [format "threshold LVT %d RVT %d SLVT %d, SLVT %.1f%%" [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
  if {$share > 35.0} {
    fail [format "SLVT is %.1f%% of the cells" $share]
  }
}

puts $report "failures $failures"
close $report
if {$failures > 0} {
  exit 1
}

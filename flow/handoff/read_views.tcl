# The hand-off LEF and one corner's Liberty in a fresh session: the block alone in an empty
# die, its pins against the Liberty's ports, and its arcs timed against the level's port budgets.
source $::env(SCRIPTS_DIR)/util.tcl
set cell $::env(FLE_CELL)
set corner $::env(FLE_CORNER)
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_lef $::env(FLE_LEF)
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_liberty $::env(FLE_LIB)

set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  error "read-back: no macro $cell in $::env(FLE_LEF)"
}
if {[$master getType] ne "BLOCK"} {
  error "read-back: $cell is of class [$master getType], not BLOCK"
}
set liberty [lindex [get_lib_cells */$cell] 0]
if {$liberty eq ""} {
  error "read-back: no cell $cell in $::env(FLE_LIB)"
}

# LEF pins and Liberty ports, both ways
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    dict set signals [$mterm getName] [$mterm getIoType]
  }
}
set missing {}
dict for {name direction} $signals {
  if {[$liberty find_liberty_port $name] eq "NULL"} {
    lappend missing "LEF pin $name"
  }
}
set ports [$liberty liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus] || [$port is_bundle]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      if {![dict exists $signals [get_name $member]]} {
        lappend missing "Liberty port [get_name $member]"
      }
    }
    $members finish
  } elseif {![dict exists $signals [get_name $port]] && [get_name $port] ni $supplies} {
    lappend missing "Liberty port [get_name $port]"
  }
}
$ports finish
if {[llength $missing]} {
  error "read-back: [llength $missing] pins in one view only: [lrange $missing 0 9]"
}

# the block at the middle of an empty die, its pins brought out as ports of the same name
set units [[ord::get_db] getDbuPerMicron]
set margin [expr {20 * $units}]
set width [$master getWidth]
set height [$master getHeight]
set def [open $::env(FLE_WORK)/read_views_$corner.def w]
puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN ${cell}_die ;"
puts $def "UNITS DISTANCE MICRONS $units ;"
puts $def "DIEAREA ( 0 0 ) ( [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}] ) ;"
puts $def "COMPONENTS 1 ;\n- u_block $cell + PLACED ( $margin $margin ) N ;\nEND COMPONENTS"
puts $def "PINS [dict size $signals] ;"
dict for {name direction} $signals {
  puts $def "- $name + NET $name + DIRECTION $direction + USE SIGNAL ;"
}
puts $def "END PINS\nNETS [dict size $signals] ;"
dict for {name direction} $signals {
  puts $def "- $name ( PIN $name ) ( u_block $name ) ;"
}
puts $def "END NETS\nEND DESIGN"
close $def
read_def $::env(FLE_WORK)/read_views_$corner.def

set block [ord::get_db_block]
set inst [$block findInst u_block]
set box [$inst getBBox]
if {[$box xMin] != $margin || [$box yMin] != $margin || [$box getDX] != $width || [$box getDY] != $height} {
  error "read-back: u_block is not placed where the die puts it"
}
if {[llength [$block getBTerms]] != [dict size $signals]} {
  error "read-back: [llength [$block getBTerms]] ports in the die for [dict size $signals] pins"
}

# The budgets count from the mean clock arrival at the block's port registers, which the
# chip's tree lines up with the neighbours' registers, while the view's arcs count from the
# clock pin. Each port delay of the SDC is therefore moved by that arrival as it is read,
# inputs later and outputs earlier, and the clocks are propagated, so that the view's own
# clock tree paths are not taken off an ideal latency.
set file [open $::env(FLE_INSERTION)]
set insertion {}
foreach line [split [read $file] "\n"] {
  if {[regexp "^insertion $corner (\\S+) mean (\\S+) " $line -> clock mean]} {
    dict set insertion $clock $mean
  }
}
close $file
if {![dict exists $insertion clk]} {
  error "read-back: no $corner insertion delay of clk in $::env(FLE_INSERTION)"
}

proc shifted {sign arguments} {
  set values {}
  set clock ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-clock -reference_pin}} {
      if {$word eq "-clock"} {
        set clock [lindex $arguments [expr {$index + 1}]]
      }
      lappend values $word [lindex $arguments [incr index]]
    } elseif {[string match -* $word]} {
      lappend values $word
    } else {
      lappend values {*}[lrange $arguments $index end]
      break
    }
  }
  set at [expr {[llength $values] - 2}]
  set clock [get_name [get_clocks $clock]]
  if {[dict exists $::insertion $clock]} {
    lset values $at [expr {[lindex $values $at] + $sign * [dict get $::insertion $clock]}]
  }
  return $values
}
rename set_input_delay fle_set_input_delay
rename set_output_delay fle_set_output_delay
proc set_input_delay {args} {
  fle_set_input_delay {*}[shifted 1 $args]
}
proc set_output_delay {args} {
  fle_set_output_delay {*}[shifted -1 $args]
}

set ::env(SIGNOFF_MODE) func
read_sdc $::env(FLE_SDC)
set_propagated_clock [all_clocks]

# every port that has a budget meets an arc of the view
set setup [worst_slack -max]
set hold [worst_slack -min]
if {![string is double -strict $setup] || abs($setup) > 1e6 || ![string is double -strict $hold] || abs($hold) > 1e6} {
  error "read-back: no timed path through $cell"
}
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
puts [format "read-back %s %s: %d pins in LEF and Liberty, placed at (%.3f, %.3f), setup %.1f ps, hold %.1f ps" \
  $cell $corner [dict size $signals] [expr {double($margin) / $units}] [expr {double($margin) / $units}] $setup $hold]
if {$setup < 0 || $hold < 0} {
  error "read-back: $cell misses its port budgets at the $corner corner"
}

set level $::env(FLE_CHECK_LEVEL)
set mode $::env(FLE_CHECK_MODE)
set corner $::env(FLE_CHECK_CORNER)
set out [open $::env(FLE_CHECK_OUT).partial w]

proc fact {args} {
  puts $::out [join $args \t]
}

set began [clock seconds]
proc step {name} {
  puts "check_layout_flat: $name after [expr {[clock seconds] - $::began}] s"
}

# libraries of the corner, and netlists
foreach library $::env(FLE_CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(FLE_CHECK_SLICE_NETLIST)
if {$level eq "top"} {
  read_verilog $::env(FLE_CHECK_TOP_NETLIST)
  link_design fle
} else {
  link_design fle_slice
}

step "linked"

# parasitics, the slice's under each of its instances
if {$level eq "top"} {
  set slices [get_cells -quiet -filter "ref_name == fle_slice" *]
  if {[llength $slices] != $::env(FLE_CHECK_SLICES)} {
    error "the top holds [llength $slices] instances of fle_slice, not $::env(FLE_CHECK_SLICES)"
  }
  if {$::env(FLE_CHECK_TOP_SPEF) ne ""} {
    read_spef $::env(FLE_CHECK_TOP_SPEF)
    fact parasitics top $::env(FLE_CHECK_TOP_SPEF)
  } else {
    fact parasitics top none
  }
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(FLE_CHECK_SLICE_SPEF)
    fact parasitics [get_full_name $slice] $::env(FLE_CHECK_SLICE_SPEF)
  }
} else {
  read_spef $::env(FLE_CHECK_SLICE_SPEF)
  fact parasitics slice $::env(FLE_CHECK_SLICE_SPEF)
}

# drivers with loads that no parasitics reach
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    error "report_parasitic_annotation names $name, which is no pin or port"
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
  if {[llength $loads]} {
    fact unannotated $name
  }
}

step "parasitics read"

# Limits that the constraints set on slew are kept as they are read, since the timer
# gives a pin's limit only through its reports.
rename set_max_transition fle_set_max_transition
proc set_max_transition {args} {
  set words {}
  foreach word $args {
    if {[string match _*_p_* $word]} {
      set word [lmap object $word { get_full_name $object }]
    }
    lappend words $word
  }
  fact max_transition {*}$words
  uplevel 1 [list fle_set_max_transition {*}$args]
}

# constraints of the mode, read as sign-off reads them, behind a built tree
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $::env(FLE_CHECK_ROLE)
set ::clock_tree_built 1
read_sdc $::env(FLE_CHECK_SDC)

step "constraints read"

# The macros have only a typical view, so their delays carry 10% each way at every
# corner. The slice's constraints set this, the top's do not, since its sign-off
# times the slice by its own views.
set macros [get_lib_cells -quiet [lmap name $::env(FLE_CHECK_MACROS) { string cat */ $name }]]
if {[llength $macros] != [llength $::env(FLE_CHECK_MACROS)]} {
  error "the libraries hold [llength $macros] of the macros $::env(FLE_CHECK_MACROS)"
}
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

with_output_to_variable units { report_units }
regexp {time\s+(\S+)} $units -> time_unit
fact units $time_unit
fact cells [llength [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]]

step "derated"

# Port paths are reported in a group of their own. Timed flat, their budgets count from
# the mean clock arrival at every core register, the slices' included, where the top's
# sign-off counts from the top's own registers, as the specification does.
group_path -name ports -from [all_inputs]
group_path -name ports -to [all_outputs]

# slack
fact setup [worst_slack -max] [total_negative_slack -max]
fact hold [worst_slack -min] [total_negative_slack -min]
report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -format json > $::env(FLE_CHECK_OUT).setup.json
report_checks -path_delay min -group_path_count 1 -endpoint_path_count 1 -format json > $::env(FLE_CHECK_OUT).hold.json
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance} > $::env(FLE_CHECK_OUT).setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance} > $::env(FLE_CHECK_OUT).hold.rpt

step "slack"

# clock arrival, early and late, at every register and macro of the core clock; a
# register that no clock reaches is named, since it would drop out of every check
set macro_names $::env(FLE_CHECK_MACROS)
foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  if {[get_property $instance is_clock_gate]} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  if {![llength $clocks]} {
    fact unclocked [get_full_name $pin]
    continue
  }
  if {"clk" ni $clocks} {
    continue
  }
  set kind register
  if {[get_property $instance ref_name] in $macro_names} {
    set kind macro
  }
  fact sink $kind [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

step "arrivals"

# the registers that feed each macro's inputs
foreach instance [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *] {
  if {[get_property $instance ref_name] ni $macro_names} {
    continue
  }
  set clock_pins [get_pins -of_objects $instance -filter "is_clock == 1"]
  set inputs [get_pins -of_objects $instance -filter "direction == input && is_clock == 0"]
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      fact feeds [get_full_name $start] [get_full_name [lindex $clock_pins 0]]
    }
  }
}

step "feeders"

# slew at every pin of each clock's network, with the library that sets its limit
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach pin [get_fanout -from $source -flat -trace_arcs all] {
      if {[get_property $pin is_hierarchical]} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {[get_property $pin is_port]} {
        fact tree [get_full_name $clock] [get_full_name $pin] port - - $slew
        continue
      }
      set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
      fact tree [get_full_name $clock] [get_full_name $pin] [get_name $cell] \
        [regsub {.*/} [get_full_name $pin] {}] [get_property $cell filename] $slew
    }
  }
}

step "clock networks"
fact end
close $out
file rename -force $::env(FLE_CHECK_OUT).partial $::env(FLE_CHECK_OUT)

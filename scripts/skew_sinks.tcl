# the own check's flat inputs, from its FLE_CHECK_* variables
foreach library $::env(FLE_CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(FLE_CHECK_SLICE_NETLIST)
read_verilog $::env(FLE_CHECK_TOP_NETLIST)
link_design fle
read_spef $::env(FLE_CHECK_TOP_SPEF)
foreach slice [get_cells -filter "ref_name == fle_slice" *] {
  read_spef -path [get_full_name $slice] $::env(FLE_CHECK_SLICE_SPEF)
}

# constraints and macro derate
set ::env(SIGNOFF_MODE) $::env(FLE_CHECK_MODE)
set ::env(SIGNOFF_CORNER) $::env(FLE_CHECK_CORNER)
set ::env(SIGNOFF_ROLE) $::env(FLE_CHECK_ROLE)
set ::clock_tree_built 1
read_sdc $::env(FLE_CHECK_SDC)
set macros [get_lib_cells [lmap name $::env(FLE_CHECK_MACROS) { string cat */ $name }]]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# arrival and driver lookups
set scene [sta::cmd_scene]

proc mean_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc driver_of {pin} {
  foreach other [sta::net_driver_pins [get_nets -of_objects $pin]] {
    if {[$other is_leaf]} {
      return $other
    }
  }
  return ""
}

proc clock_input {instance} {
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {"clk" in [lmap clock [get_property $pin clocks] { get_full_name $clock }]} {
      return $pin
    }
  }
  return ""
}

# clock buffers, one line each
set tree [open $::env(FLE_SKEW_OUT).tree.csv w]
puts $tree "driver,cell,parent,input_ps,output_ps,slew_ps,fanout,pin_cap_ff,wire_cap_ff"
set source [get_property [get_clocks clk] sources]
foreach pin [get_fanout -from $source -flat -trace_arcs all] {
  if {[get_property $pin is_hierarchical] || [get_property $pin is_port] || ![$pin is_driver]} {
    continue
  }
  set instance [get_cells -of_objects $pin]
  set input [clock_input $instance]
  if {$input eq ""} {
    continue
  }
  set parent [driver_of $input]
  set net [get_nets -of_objects $pin]
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  puts $tree [join [list [get_full_name $pin] [get_property $instance ref_name] \
    [expr {$parent eq "" ? "clk" : [get_full_name $parent]}] \
    [format %.2f [mean_arrival $input]] [format %.2f [mean_arrival $pin]] \
    [format %.2f [get_property $pin slew_max_rise]] $loads \
    [format %.3f [expr {[$net pin_capacitance $scene max] * 1e15}]] \
    [format %.3f [expr {[$net wire_capacitance $scene max] * 1e15}]]] ,]
}
close $tree

# sinks, as the own check counts them
set sinks [open $::env(FLE_SKEW_OUT) w]
puts $sinks "pin,cell,leaf,early_ps,late_ps,mean_ps,slew_ps"
foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  if {[get_property $instance is_clock_gate]} {
    continue
  }
  if {"clk" ni [lmap clock [get_property $pin clocks] { get_full_name $clock }]} {
    continue
  }
  set leaf [driver_of $pin]
  puts $sinks [join [list [get_full_name $pin] [get_property $instance ref_name] \
    [expr {$leaf eq "" ? "" : [get_full_name $leaf]}] \
    [format %.2f [get_property $pin arrival_min_rise]] [format %.2f [get_property $pin arrival_max_rise]] \
    [format %.2f [mean_arrival $pin]] [format %.2f [get_property $pin slew_max_rise]]] ,]
}
close $sinks

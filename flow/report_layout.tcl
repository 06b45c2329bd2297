source $::env(FLE_FLOW)/load_stage.tcl
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLE_FLOW)/port_reference.tcl

# wires as the stage has them, ahead of the constraints, whose port budgets count from the
# mean clock arrival that the wires give
switch $::env(FLE_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extraction {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(FLE_REPORT).spef
  }
  default {
    error "unknown parasitics $::env(FLE_PARASITICS)"
  }
}

set ::clock_tree_built 1
if {[fle_port_reference]} {
  if {$::env(FLE_PARASITICS) eq "extraction"} {
    set wires [list read_spef $::env(FLE_REPORT).spef]
  } else {
    set wires [list estimate_parasitics -$::env(FLE_PARASITICS)]
  }
  fle_read_port_modes $::env(FLE_SDC) $::env(FLE_MODE) {slow fast} $wires
} else {
  set ::env(SIGNOFF_MODE) $::env(FLE_MODE)
  read_sdc $::env(FLE_SDC)
}
# loads set by the constraints count only once the wires are read again
if {$::env(FLE_PARASITICS) eq "extraction"} {
  read_spef $::env(FLE_REPORT).spef
  file delete $::env(FLE_REPORT).spef
} else {
  estimate_parasitics -$::env(FLE_PARASITICS)
}

# setup and hold at both corners, clocks propagated
set summary [open $::env(FLE_REPORT).summary w]
set line "mode $::env(FLE_MODE)"
foreach corner {slow fast} {
  append line [format " setup_wns_%s %.1f setup_tns_%s %.1f hold_wns_%s %.1f hold_tns_%s %.1f" \
    $corner [worst_slack -max -corner $corner] $corner [total_negative_slack -max -corner $corner] \
    $corner [worst_slack -min -corner $corner] $corner [total_negative_slack -min -corner $corner]]
}
puts $summary $line
close $summary

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full -fields {fanout} -digits 1 > $::env(FLE_REPORT).setup
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full -digits 1 > $::env(FLE_REPORT).hold

# skew and insertion delay at each corner
set clock $::env(FLE_REPORT).clock
close [open $clock w]
foreach corner {slow fast} {
  report_clock_skew -setup -corner $corner -digits 1 >> $clock
  report_clock_skew -hold -corner $corner -digits 1 >> $clock
  report_clock_latency -corner $corner -digits 1 >> $clock
}

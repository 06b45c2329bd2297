source $::env(FLE_FLOW)/load_stage.tcl
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLE_FLOW)/fle/clock_arrival.tcl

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
read_sdc $::env(FLE_SDC)
if {$::env(FLE_PARASITICS) eq "extraction"} {
  read_spef $::env(FLE_REPORT).spef
  file delete $::env(FLE_REPORT).spef
}

# each branch against the slice's own mean register arrival, then skew with the slices'
# insertion delay as their views give it
set report [open $::env(FLE_REPORT) w]
report_branches [registers_by_branch] $report
close $report
foreach corner {slow fast} {
  report_clock_skew -setup -corner $corner -include_internal_latency -digits 1 >> $::env(FLE_REPORT)
  report_clock_skew -hold -corner $corner -include_internal_latency -digits 1 >> $::env(FLE_REPORT)
}

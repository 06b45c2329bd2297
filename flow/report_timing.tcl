source $::env(FLE_FLOW)/load_stage.tcl
set ::env(SIGNOFF_MODE) $::env(FLE_MODE)
read_sdc $::env(FLE_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# setup at the slow corner, hold at the fast one, clocks still ideal
set setup_wns [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]
set hold_wns [worst_slack -min -corner fast]
set hold_tns [total_negative_slack -min -corner fast]
set summary [open $::env(FLE_REPORT).summary w]
puts $summary [format "mode %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $::env(FLE_MODE) $setup_wns $setup_tns $hold_wns $hold_tns]
close $summary

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full -fields {fanout} -digits 1 > $::env(FLE_REPORT).setup
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format full -digits 1 > $::env(FLE_REPORT).hold

# register to register alone, apart from the ports and the reset
report_checks -path_delay max -corner slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full -fields {fanout} -digits 1 > $::env(FLE_REPORT).internal

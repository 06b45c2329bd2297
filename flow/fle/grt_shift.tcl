# The repairs of global routing see scan_en and the scan inputs held by the functional
# constraints, so the design rules of scan shift are repaired here on the routed wires,
# with those held nets free as in sign-off's shift mode.
set ::env(SIGNOFF_MODE) shift
unset_case_analysis [get_ports {scan_en scan_in*}]
read_sdc $::env(FLE_SDC)
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
unset ::env(SIGNOFF_MODE)
read_sdc $::env(FLE_SDC)

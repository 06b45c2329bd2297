# The mean clock arrival at the routed slice's registers at one corner, with its clock
# tree and extracted wires, which the top balances its own registers to
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set corner $::env(FLE_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(FLE_DB)

source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

set ::clock_tree_built 1
read_sdc $::env(FLE_SDC)

set latency [open $::env(FLE_LATENCY) w]
puts $latency [format "mean_clock_arrival %.1f" [mean_clock_arrival clk]]
close $latency
report_clock_latency -digits 1 >> $::env(FLE_LATENCY)

# The mean clock arrival at the routed slice's registers at one corner, from its clock pin,
# with its clock tree and extracted wires, which the top balances its own registers to.
#
# Until run T3 this session extracted the wires but never read them back, and the
# place-and-route program times no extracted wire until write_spef and read_spef bring it,
# so the figure left the wires out: 187.4 ps at SS against the 303 ps of the slice's
# sign-off. The top then held its registers about 115 ps ahead of the slices' own, and the
# project's flat check read 204.4 ps of skew over the block (run T2). The SDC's driving
# cell is left out too, as in the slice's views: at the top a buffer of the trunk drives
# the pin, and its delay is the top's.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set corner $::env(FLE_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(FLE_DB)

set source [open $::env(FLE_SDC)]
set text [read $source]
close $source
set lines [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\s}]
set copy [open $::env(FLE_LATENCY).sdc w]
puts $copy [join $lines "\n"]
close $copy

source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLE_LATENCY).spef

set ::clock_tree_built 1
read_sdc $::env(FLE_LATENCY).sdc
read_spef $::env(FLE_LATENCY).spef
file delete $::env(FLE_LATENCY).spef $::env(FLE_LATENCY).sdc

set latency [open $::env(FLE_LATENCY) w]
puts $latency [format "mean_clock_arrival %.1f" [mean_clock_arrival clk]]
close $latency
report_clock_latency -digits 1 >> $::env(FLE_LATENCY)

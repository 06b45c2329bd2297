# One mode's constraints as the final layout resolves them. Port budgets count from the mean
# clock arrival at the registers, so the extracted wires come first and the reference pins
# are fixed in the written file.
source $::env(FLE_FLOW)/load_stage.tcl
source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(FLE_WORK)/mode_$::env(FLE_MODE).spef
write_spef $spef

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(FLE_MODE)
read_sdc $::env(FLE_SDC)
read_spef $spef
file delete $spef

write_sdc $::env(FLE_MODE_SDC)

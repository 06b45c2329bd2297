# one corner a session, so that each view gets its own clock-to-output
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(FLE_FLOW)/handoff/corner.tcl
set corner $::env(FLE_CORNER)
read_corner $corner
read_db $::env(FLE_DB)
without_driving_cells $::env(FLE_SDC) $::env(FLE_WORK)/views_$corner.sdc

source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLE_VIEW).spef

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(FLE_WORK)/views_$corner.sdc
read_spef $::env(FLE_VIEW).spef

write_timing_model -library_name [file tail $::env(FLE_VIEW)] $::env(FLE_VIEW).lib

# The resets are asynchronous and end at the synchronizers' and the TAP's clear pins. The
# model gives their delay bounds as setup checks, which would time them as sampled data,
# so they become recovery and removal checks.
set view [open $::env(FLE_VIEW).lib]
set text [read $view]
close $view
foreach name $::env(FLE_RESETS) {
  set start [string first "\n    pin(\"$name\") " $text]
  if {$start < 0 || ![regexp -indices -start [expr {$start + 1}] {\n    \}\n} $text end]} {
    error "no $name pin in the view"
  }
  set end [lindex $end 1]
  set pin [string map {setup_rising recovery_rising setup_falling recovery_falling
    hold_rising removal_rising hold_falling removal_falling} [string range $text $start $end]]
  set text [string replace $text $start $end $pin]
}
set view [open $::env(FLE_VIEW).lib w]
puts -nonewline $view $text
close $view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLE_WORK)/blocked.lef
}

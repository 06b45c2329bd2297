# one corner a session, so that each view gets its own clock-to-output
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set corner $::env(FLE_CORNER)
if {$corner eq "typical"} {
  # the stock flow keeps no list of its own for the typical corner
  set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
  set libraries $::env([string toupper $corner]_LIB_FILES)
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(FLE_DB)

# the driving cells would enter every arc of the view
set source [open $::env(FLE_SDC)]
set text [read $source]
close $source
set lines [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\s}]
set copy [open $::env(FLE_VIEW).sdc w]
puts $copy [join $lines "\n"]
close $copy
# a routed slice is timed through its clock tree
if {$::env(FLE_PARASITICS) eq "extraction"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLE_VIEW).sdc

# rst_n has only a delay bound in the slice; against the clock it gives the view
# the synchronizers' recovery check, which the top's bound on rst_n then ends at
set_input_delay 0 -clock [get_clocks clk] [get_ports rst_n]
source $::env(LAYER_PARASITICS_FILE)
if {$::env(FLE_PARASITICS) eq "extraction"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(FLE_VIEW).spef
  read_spef $::env(FLE_VIEW).spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name fle_slice_$corner $::env(FLE_VIEW).lib

# inside the slice rst_n ends at the synchronizers' clear pins, so its check in the
# view is a recovery check, which the top's delay bound on rst_n covers as it does
# the top's own synchronizers
set view [open $::env(FLE_VIEW).lib]
set text [read $view]
close $view
set start [string first {pin("rst_n") } $text]
set end [string first "\n    pin(" $text [expr {$start + 1}]]
if {$start < 0 || $end < 0} {
  error "no rst_n pin in the view"
}
set pin [string range $text $start $end]
set pin [string map {setup_rising recovery_rising hold_rising removal_rising} $pin]
set view [open $::env(FLE_VIEW).lib w]
puts -nonewline $view [string replace $text $start $end $pin]
close $view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLE_VIEW).lef
}

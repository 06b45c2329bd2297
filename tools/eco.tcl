# Timing ECO on the routed design, on extracted wires, with the place-and-route program's
# own routed repair (repair_routed_timing), hence in the tool layer. The flow repairs hold
# on global routing's estimate, and detailed routing can take an end below it: in run R4
# an input port's path had +15.2 ps at FF on global routes and -0.1 ps in sign-off. This
# stage repairs setup and hold in the func and shift modes on the routed wires, routes the
# changes, extracts again and undoes rounds that lose, then fills the rows again.
source $::env(FLE_FLOW)/load_stage.tcl
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLE_FLOW)/port_reference.tcl
set_dont_use $::env(DONT_USE_CELLS)

# with sign-off's port reference (flow/port_reference.tcl) each corner of a mode is a mode of
# its own, read on extracted wires
set ::clock_tree_built 1
if {[fle_port_reference]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(FLE_ECO_DB).spef
  fle_read_port_modes $::env(FLE_SDC) func {slow fast} [list read_spef $::env(FLE_ECO_DB).spef]
  fle_read_port_modes $::env(FLE_SDC) shift {shift_slow shift_fast} [list read_spef $::env(FLE_ECO_DB).spef]
} else {
  set ::env(SIGNOFF_MODE) func
  read_sdc -mode func $::env(FLE_SDC)
  set ::env(SIGNOFF_MODE) shift
  read_sdc -mode shift $::env(FLE_SDC)
}
unset ::env(SIGNOFF_MODE)
if {![fle_port_reference]} {
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
}

define_process_corner -ext_model_index 0 X
set extract [list -ext_model_file $::env(RCX_RULES)]
extract_parasitics {*}$extract
write_spef $::env(FLE_ECO_DB).spef
read_spef $::env(FLE_ECO_DB).spef
file delete $::env(FLE_ECO_DB).spef

proc eco_slacks {when} {
  set line "eco $when:"
  foreach scene {slow fast shift_slow shift_fast} {
    append line [format " %s setup %.1f hold %.1f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  puts $line
}
eco_slacks before

# fill leaves no room for the repair's cells; it goes in again after the last round
remove_fillers

# A level's own edits (FLE_ECO_EDITS, a script that counts them in ::fle_eco_edits) are
# placed and routed by follow_edits before the repair, and the wires extracted again.
if {[info exists ::env(FLE_ECO_EDITS)]} {
  follow_edits
  source $::env(FLE_ECO_EDITS)
  if {$::fle_eco_edits > 0} {
    puts "eco edits: $::fle_eco_edits, routed: [follow_edits -detailed -extract_args $extract \
      -route_args [list -output_drc $::env(REPORTS_DIR)/eco_edits_drc.rpt]]"
  }
  global_route -end_incremental
  extract_parasitics {*}$extract
  write_spef $::env(FLE_ECO_DB).spef
  read_spef $::env(FLE_ECO_DB).spef
  file delete $::env(FLE_ECO_DB).spef
  eco_slacks "after edits"
}

# a level may keep setup slack in hand where the flow's timer reads some paths better than
# sign-off (FLE_ECO_SETUP_MARGIN, in ps; none by default), and may have every round that gains
# anything routed (FLE_ECO_ALL_GAINS=1), where the repair would stop short of that margin
set setup_margin [expr {[info exists ::env(FLE_ECO_SETUP_MARGIN)] ? $::env(FLE_ECO_SETUP_MARGIN) : 0}]
set all_gains [expr {[info exists ::env(FLE_ECO_ALL_GAINS)] && $::env(FLE_ECO_ALL_GAINS) ? {-all_gains} : {}}]
repair_routed_timing -extract_args $extract -hold_margin $::env(FLE_ECO_HOLD_MARGIN) -setup_margin $setup_margin {*}$all_gains \
  -route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_slacks after
write_db $::env(FLE_ECO_DB)

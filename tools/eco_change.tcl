# Functional ECO on a routed level: a level's edits (FLE_ECO_EDITS, counted in
# ::fle_eco_cells) are placed in free sites and routed by the place-and-route program's
# follow_edits, with every cell of the start database held in place, then repaired in every
# mode at both corners on extracted wires by its routed repair (repair_routed_timing).
# With FLE_ECO_STOP=grt the stage ends after global routing of the edits, for judging.
source $::env(FLE_FLOW)/load_stage.tcl
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLE_FLOW)/port_reference.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# every mode's constraints at both corners; with sign-off's port reference
# (flow/port_reference.tcl) each corner of a mode is a mode of its own, read on extracted wires
set ::clock_tree_built 1
set modes $::env(FLE_ECO_MODES)
if {[fle_port_reference]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(FLE_ECO_DB).spef
  set scenes {}
  foreach mode $modes {
    set names [expr {$mode eq [lindex $modes 0] ? {slow fast} : [list ${mode}_slow ${mode}_fast]}]
    fle_read_port_modes $::env(FLE_SDC) $mode $names [list read_spef $::env(FLE_ECO_DB).spef]
    lappend scenes {*}$names
  }
  file delete $::env(FLE_ECO_DB).spef
} else {
  foreach mode $modes {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $::env(FLE_SDC)
  }
  set scenes {slow fast}
  foreach mode [lrange $modes 1 end] {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
    lappend scenes ${mode}_slow ${mode}_fast
  }
}
unset ::env(SIGNOFF_MODE)

proc eco_slacks {when} {
  global scenes
  set line "eco $when:"
  foreach scene $scenes {
    append line [format " %s setup %.1f hold %.1f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  puts $line
}

define_process_corner -ext_model_index 0 X
set extract [list -ext_model_file $::env(RCX_RULES)]
proc eco_extract {} {
  global extract
  extract_parasitics {*}$extract
  write_spef $::env(FLE_ECO_DB).spef
  read_spef $::env(FLE_ECO_DB).spef
  file delete $::env(FLE_ECO_DB).spef
}
eco_extract
eco_slacks before

# The start cells stay where they are: held as firm, so that neither the edits' placement
# nor the repair moves them, and kept as they are, so that the repair sizes only new cells.
# Fillers stay free, and give way where a new cell needs the room.
set start_status [dict create]
set start_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
  lappend start_cells $inst
}
puts "eco start cells: [llength $start_cells]"

follow_edits
set ::fle_eco_cells 0
foreach edits $::env(FLE_ECO_EDITS) {
  source $edits
}
puts "eco edits: $::fle_eco_cells cells"
set_dont_touch $start_cells

# the new nets' buffers (the select reaches every read-data register) before routing
estimate_parasitics -placement
repair_design
set routed [follow_edits]
puts "eco global routing: $routed"

if {[info exists ::env(FLE_ECO_STOP)] && $::env(FLE_ECO_STOP) eq "grt"} {
  estimate_parasitics -global_routing
  eco_slacks "global routing"
  write_db $::env(FLE_ECO_DB)
  exit
}

puts "eco routed: [follow_edits -detailed -extract_args $extract -route_args [list -output_drc $::env(REPORTS_DIR)/eco1_edits_drc.rpt]]"
global_route -end_incremental
eco_extract
eco_slacks "after edits"

# A level's edits on the routed wires that keep every cell's footprint and pins, such as a
# change of flavour (FLE_ECO_ROUTED_EDITS), may touch start cells.
if {[info exists ::env(FLE_ECO_ROUTED_EDITS)]} {
  unset_dont_touch $start_cells
  foreach edits $::env(FLE_ECO_ROUTED_EDITS) {
    source $edits
  }
  set_dont_touch $start_cells
  eco_slacks "after routed edits"
}

repair_routed_timing -extract_args $extract -hold_margin $::env(FLE_ECO_HOLD_MARGIN) -setup_margin $::env(FLE_ECO_SETUP_MARGIN) \
  -route_args [list -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -verbose 1]
filler_placement $::env(FILL_CELLS)
global_connect

# start cells back to their own status
unset_dont_touch $start_cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement

eco_slacks after
write_db $::env(FLE_ECO_DB)

# final netlists of one level, with sign-off's parasitics of one corner
foreach library $::env(FLE_SDF_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(FLE_SDF_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLE_SDF_CELL)
read_spef $::env(FLE_SDF_SPEF)
set slices [get_cells -quiet -filter "ref_name == fle_slice" *]
if {[llength $slices] && $::env(FLE_SDF_SLICE_SPEF) eq ""} {
  error "write_sdf: $::env(FLE_SDF_CELL) holds slices, but no slice parasitics are given"
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLE_SDF_SLICE_SPEF)
}

# wires read
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers\..*Found (\d+) partially unannotated drivers} $text -> missing partial]} {
  error "write_sdf: no annotation report"
}
puts "write_sdf: [llength $slices] slice instances, $missing drivers without wires, $partial partly without"
if {$partial > 0} {
  error "write_sdf: $partial drivers are partly without wires"
}

# shift mode, whose slews and loads the delays take
set ::env(SIGNOFF_MODE) $::env(FLE_SDF_MODE)
set ::env(SIGNOFF_CORNER) $::env(FLE_SDF_CORNER)
set ::env(SIGNOFF_ROLE) $::env(FLE_SDF_ROLE)
set ::clock_tree_built 1
read_sdc $::env(FLE_SDF_SDC)

write_sdf -divider / -digits 4 -no_timestamp -no_version $::env(FLE_SDF_OUT)
puts "write_sdf: $::env(FLE_SDF_OUT)"

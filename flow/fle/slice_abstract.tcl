# The placed top holds the placed slice's abstract, which blocks every slice pin. The
# routing steps take the routed slice's, opened at its pins, from a library of its own. The
# repairs put the slices back on the abstract read first, so each routing step swaps them
# again before it looks for the ways into their pins.
source $::env(FLE_GEOMETRY)
set slice_name [dict get $::fle_geometry slice_macro]
set slice_library [[ord::get_db] findLib [file rootname [file tail $::env(FLE_SLICE_LEF)]]]
if {$slice_library eq "NULL"} {
  read_lef -library $::env(FLE_SLICE_LEF)
  set slice_library [[ord::get_db] findLib [file rootname [file tail $::env(FLE_SLICE_LEF)]]]
}
set opened [$slice_library findMaster $slice_name]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $slice_name && $master ne $opened} {
    if {![$inst swapMaster $opened]} {
      error "[$inst getName] does not take the routed slice's abstract"
    }
    incr swapped
  }
}
puts "slices on the routed abstract: $swapped swapped"

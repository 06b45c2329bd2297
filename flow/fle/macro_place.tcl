source $::env(FLE_GEOMETRY)
set block [ord::get_db_block]
set slice_master [dict get $::fle_geometry slice_macro]
set positions [dict get $::fle_geometry slice_x]

# slices in one row, west to east by index, pins as drawn
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  if {![regexp {^g_slice\\?\[(\d+)\\?\]\.} [$inst getName] -> index]} {
    error "block [$inst getName] has no slice index"
  }
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu [lindex $positions $index]] [ord::microns_to_dbu [dict get $::fle_geometry slice_y]]
  $inst setPlacementStatus FIRM
  incr placed
}

if {$placed != [llength $positions]} {
  error "placed $placed slices for [llength $positions] places"
}
puts "slices placed: $placed"

source $::env(FLE_GEOMETRY)
set block [ord::get_db_block]
set exact [dict get $::fle_geometry exact_macro]
set range [dict get $::fle_geometry range_macro]

# one column a stage, west to east in cascade order, range table under the exact-match table
set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne $exact && $master ne $range} {
    continue
  }
  if {![regexp {^g_stage\\?\[(\d+)\\?\]\.} [$inst getName] -> stage]} {
    error "macro [$inst getName] belongs to no stage"
  }
  set column [dict get $::fle_geometry columns $stage]
  set x [dict get $column x]
  set y [dict get $column [expr {$master eq $exact ? "exact_y" : "range_y"}]]

  # pins on the west edge face the stage's own channel
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  incr placed
}

if {$placed != 2 * [dict get $::fle_geometry stages]} {
  error "placed $placed macros for [dict get $::fle_geometry stages] stages"
}
puts "macros placed: $placed"

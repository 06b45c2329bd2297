source $::env(FLE_GEOMETRY)
set block [ord::get_db_block]
set exact [dict get $::fle_geometry exact_macro]
set range [dict get $::fle_geometry range_macro]

# one column a stage, west to east in cascade order, range table under the exact-match table;
# columns stand back to back in pairs with their pins facing the channel between the pairs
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

  $inst setOrient [dict get $column orient]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  set box [$inst getBBox]
  if {[$box xMin] != [ord::microns_to_dbu $x] || [$box yMin] != [ord::microns_to_dbu $y]} {
    error "macro [$inst getName] landed at [$box xMin] [$box yMin], not at $x $y"
  }
  $inst setPlacementStatus FIRM
  incr placed
}

if {$placed != 2 * [dict get $::fle_geometry stages]} {
  error "placed $placed macros for [dict get $::fle_geometry stages] stages"
}
puts "macros placed: $placed"

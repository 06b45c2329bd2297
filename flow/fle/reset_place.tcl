source $::env(FLE_GEOMETRY)
set block [ord::get_db_block]

# A slice's reset synchronizer meets only rst_n and the clock on its way in, so the placer
# left it up to 500 um west of the strips that it resets, with the gates of key_ready and
# res_valid at the end of the reset's buffer tree. Each one is fixed in the south strip at
# the middle of its own slice, where rst_n passes on its way east.
set synchronizers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_slice\[(\d+)\]\.u_reset_sync\.} $name -> index] && ![string match TIE* [[$inst getMaster] getName]]} {
    dict lappend synchronizers $index $inst
  }
}
set slice_x [dict get $::fle_geometry slice_x]
if {[dict size $synchronizers] != [llength $slice_x]} {
  error "reset synchronizers found for [dict size $synchronizers] of [llength $slice_x] slices"
}

# taps and other fixed cells already in the rows
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# the end of a fixed cell that a run of this width from x would overlap, or -1
proc overlap_end {taken row x width} {
  set row_box [$row getBBox]
  foreach box $taken {
    lassign $box x0 y0 x1 y1
    if {$y1 > [$row_box yMin] && $y0 < [$row_box yMax] && $x < $x1 && $x + $width > $x0} {
      return $x1
    }
  }
  return -1
}

set middle [ord::microns_to_dbu [expr {[dict get $::fle_geometry south] / 2}]]
set half_width [expr {[dict get $::fle_geometry slice_width] / 2}]
foreach index [lsort -integer [dict keys $synchronizers]] {
  set target [ord::microns_to_dbu [expr {[lindex $slice_x $index] + $half_width}]]
  set row NULL
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] <= $middle && $middle < [$box yMax] && [$box xMin] <= $target && $target < [$box xMax]} {
      set row $candidate
    }
  }
  if {$row eq "NULL"} {
    error "no row in the south strip beside slice $index"
  }

  # side by side from the middle, on the row's sites and clear of the taps
  set site [[$row getSite] getWidth]
  lassign [$row getOrigin] row_x row_y
  set x [expr {$row_x + (($target - $row_x) / $site) * $site}]
  foreach inst [dict get $synchronizers $index] {
    set master [$inst getMaster]
    while {[set end [overlap_end $taken $row $x [$master getWidth]]] >= 0} {
      set x [expr {$row_x + (($end - $row_x + $site - 1) / $site) * $site}]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    lappend taken [list $x $row_y [expr {$x + [$master getWidth]}] [expr {$row_y + [$master getHeight]}]]
    set x [expr {$x + [$master getWidth]}]
  }
  puts [format "reset synchronizer of slice %d: %d cells at x %.2f um" $index [llength [dict get $synchronizers $index]] [expr {$target / 1000.0}]]
}

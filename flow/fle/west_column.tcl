# The plan's 12 um west column holds the TAP, the configuration decoder, the BIST
# scheduler, the west column's reset synchronizer and the scan port buffers. Nothing draws
# the TAP's fail map there, whose registers each sit beside a slice's status, so in run T1
# the placer spread the TAP along the north strip to x = 1,265 um and left the column
# empty. Here, after the first global placement, each of their named cells is fixed in the
# column's rows, in the order of its height in that placement and spread evenly over the
# rows; the gates between them stay free, and the placement after this one draws them to
# the column. Clock gates stay free too: the clock tree step puts each one, or each of its
# copies, among the registers it drives.
#
# The decoder stays out. Its input buffer takes the 256-bit key header from the south
# strip and its command bus leaves along it, and the column can't carry those buses: in
# run T2, with the decoder's registers in the column, 1,037 nets had to cross the edge of
# its lowest 49 um, against 918 tracks (GRT-0232). It stays in the south strip beside
# slice 0, where the key and command buses run, as in run T1.
#
# Sourced by flow/fle/scan_stitch.tcl before the chains are dealt, with the scan input
# buffers in ::fle_scan_in_buffers.

set block [ord::get_db_block]
set west [ord::microns_to_dbu [dict get $::fle_geometry west]]

set members {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[regexp {^(u_tap|u_bist_scheduler|u_reset_sync)\.} $name] &&
      ![string match TIE* $master] && ![string match ICG* $master]} {
    lappend members $inst
  }
}
foreach inst $::fle_scan_in_buffers {
  lappend members $inst
}
if {[llength $members] == 0} {
  error "no cells of the west column found"
}

# the column's rows: those that lie wholly west of slice 0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $west} {
    lappend rows [list [$box yMin] $row]
  }
}
if {[llength $rows] == 0} {
  error "no rows in the west column"
}
set rows [lmap item [lsort -integer -index 0 $rows] {lindex $item 1}]

# taps and other fixed cells already in those rows, as intervals of each row
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] >= $west} {
    continue
  }
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$box yMax] > [$row_box yMin] && [$box yMin] < [$row_box yMax]} {
      dict lappend taken $row [list [$box xMin] [$box xMax]]
    }
  }
}

# free width of the rows against the members' width
set free 0
foreach row $rows {
  set box [$row getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  if {[dict exists $taken $row]} {
    foreach interval [dict get $taken $row] {
      set width [expr {$width - ([lindex $interval 1] - [lindex $interval 0])}]
    }
  }
  incr free $width
}
set used 0
foreach inst $members {
  incr used [[$inst getMaster] getWidth]
}
set fill [expr {double($used) / $free}]
if {$fill > 0.5} {
  error [format "the west column's cells take %.0f%% of its rows" [expr {100 * $fill}]]
}

# the first site at or after x in a row where a cell of this width fits, or -1
proc west_fit {taken row x width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  lassign [$row getOrigin] row_x row_y
  set x [expr {$row_x + (($x - $row_x + $site - 1) / $site) * $site}]
  set moved 1
  while {$moved} {
    set moved 0
    if {[dict exists $taken $row]} {
      foreach interval [dict get $taken $row] {
        lassign $interval x0 x1
        if {$x < $x1 && $x + $width > $x0} {
          set x [expr {$row_x + (($x1 - $row_x + $site - 1) / $site) * $site}]
          set moved 1
        }
      }
    }
  }
  if {$x + $width > [$box xMax]} {
    return -1
  }
  return $x
}

# members bottom to top in the order of the first placement, each followed by its share of
# the free width, so that they spread over every row
set order [lsort -integer -index 0 [lmap inst $members {list [lindex [$inst getLocation] 1] $inst}]]
set gap [expr {0.8 * ($free - $used) / double([llength $members])}]
set index 0
set row [lindex $rows $index]
set x [[$row getBBox] xMin]
set placed 0
foreach item $order {
  set inst [lindex $item 1]
  set width [[$inst getMaster] getWidth]
  while {[set at [west_fit $taken $row $x $width]] < 0} {
    incr index
    if {$index >= [llength $rows]} {
      error "the west column's rows are full after $placed of [llength $members] cells"
    }
    set row [lindex $rows $index]
    set x [[$row getBBox] xMin]
  }
  lassign [$row getOrigin] row_x row_y
  $inst setOrient [$row getOrient]
  $inst setLocation $at $row_y
  $inst setPlacementStatus FIRM
  dict lappend taken $row [list $at [expr {$at + $width}]]
  set x [expr {$at + $width + int($gap)}]
  incr placed
}
puts [format "west column: %d cells fixed in %d rows, %.1f%% of the free width" $placed [llength $rows] [expr {100 * $fill}]]

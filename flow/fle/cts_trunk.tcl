source $::env(FLE_GEOMETRY)
set block [ord::get_db_block]
set db [ord::get_db]

set slice_master [dict get $::fle_geometry slice_macro]
set ::fle_trunk_master [$db findMaster $::env(FLE_TRUNK_BUFFER)]
if {$::fle_trunk_master eq "NULL"} {
  error "no cell $::env(FLE_TRUNK_BUFFER) for the clock trunk"
}
set ::fle_trunk_segment $::env(FLE_TRUNK_SEGMENT)
set slices [llength [dict get $::fle_geometry slice_x]]
set south [dict get $::fle_geometry south]
lassign [dict get $::fle_geometry die] die_x0 die_y0 die_x1 die_y1
set ::fle_trunk {}

proc slice_center {index} {
  expr {[lindex [dict get $::fle_geometry slice_x] $index] + [dict get $::fle_geometry slice_width] / 2}
}

# the branch of the slice whose middle lies nearest; the west column takes slice 0's
proc nearest_slice {x} {
  set best 0
  set distance inf
  for {set index 0} {$index < [llength [dict get $::fle_geometry slice_x]]} {incr index} {
    set gap [expr {abs($x - [slice_center $index])}]
    if {$gap < $distance} {
      set distance $gap
      set best $index
    }
  }
  return $best
}

proc inst_x {inst} {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc inst_y {inst} {
  set box [$inst getBBox]
  expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# the row segment nearest a point, and the cell on its sites there; rows stop short of the slices
proc place_on_row {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    set dy [expr {abs($y - [$box yMin])}]
    if {$best eq "" || $dx + $dy < [lindex $best 0]} {
      set best [list [expr {$dx + $dy}] $row]
    }
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  lassign [$row getOrigin] row_x row_y
  set site [[$row getSite] getWidth]
  set left [expr {max([$box xMin], min([$box xMax] - $width, $x - $width / 2))}]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$row_x + (($left - $row_x) / $site) * $site}] $row_y
}

# a trunk buffer on the row at y, driven by a net; returns the net it drives, which takes
# the name, since an instance of the same name would confuse the parasitics
proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::fle_trunk_master "${name}_buffer"]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  place_on_row $inst [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::fle_trunk $inst
  return $output
}

# a run of equal segments from x0 to x1 on the row at y, the first buffer at x0
proc trunk_run {name input x0 x1 y} {
  set count [expr {max(1, round(abs($x1 - $x0) / $::fle_trunk_segment))}]
  set net $input
  for {set step 0} {$step < $count} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / $count}]
    set net [trunk_buffer "${name}_$step" $x $y $net]
  }
  return $net
}

# each level of the tree halves the span; both halves start at the node with their own
# buffer, so that every buffer drives one segment and every path has the same cells
set pitch [expr {[slice_center 1] - [slice_center 0]}]
set levels {}
for {set half [expr {$pitch * $slices / 4.0}]} {$half >= $pitch / 2.0} {set half [expr {$half / 2.0}]} {
  lappend levels $half
}
set root [expr {([slice_center 0] + [slice_center [expr {$slices - 1}]]) / 2.0}]

# rows of the south strip, the entry lowest and the leaves highest, below the slice pins
set ::fle_row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDbUnitsPerMicron])}]
proc strip_y {level} {
  expr {$::fle_row_height * (3 + 8 * $level)}
}

# clk enters at the middle of the west edge and runs down the west column into the south strip
set port_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
  lappend sinks $iterm
}
foreach iterm $sinks {
  $iterm disconnect
}
set entry_x 2.0
set port_y [expr {($die_y0 + $die_y1) / 2.0}]
set net [trunk_buffer clk_entry $entry_x $port_y $port_net]
set net [trunk_buffer clk_entry_south $entry_x [strip_y 0] $net]
set net [trunk_run clk_trunk $net [expr {$entry_x + ($root - $entry_x) / round(($root - $entry_x) / $::fle_trunk_segment)}] $root [strip_y 0]]

# binary branches to the slice pins
set nodes [list [list $root $net]]
set level 1
foreach half $levels {
  set parents $nodes
  set next {}
  foreach node $nodes {
    lassign $node x input
    foreach side {-1 1} {
      set name [format "clk_branch_%d_%s_%.0f" $level [expr {$side < 0 ? "west" : "east"}] $x]
      set output [trunk_run $name $input $x [expr {$x + $side * $half}] [strip_y $level]]
      lappend next [list [expr {$x + $side * $half}] $output]
    }
  }
  set nodes [lsort -real -index 0 $next]
  incr level
}
if {[llength $nodes] != $slices} {
  error "the branches end at [llength $nodes] nodes for $slices slices"
}

# Each branch ends in a leaf, which drives its slice's clock pin, and a tap for the top
# registers of the south strip beside the slice, both on the branch's last segment. The
# north strip is reached only up the channels, at whose mouths the last branching nodes
# stand, so its registers hang on a tap at the nearest such node, which serves the two
# slices beside the channel. The tree builder builds under the taps; after it, a delay
# line ahead of each tap, or ahead of a slice pin, brings the registers to the slice's own
# insertion delay.
set leaf_y [expr {$south - $::fle_row_height}]
set taps {}
for {set index 0} {$index < $slices} {incr index} {
  lassign [lindex $nodes $index] x input
  trunk_buffer "clk_leaf_$index" $x $leaf_y $input
  lappend taps [trunk_buffer "clk_tap_$index" [expr {$x + 1.0}] $leaf_y $input]
}
set north_taps {}
set index 0
foreach node $parents {
  lassign $node x input
  lappend north_taps [list $x [trunk_buffer "clk_tap_north_$index" $x $leaf_y $input]]
  incr index
}

# slice pins on their leaves, top registers on the tap of the nearest slice or, in the
# north strip, of the nearest channel
set middle [expr {($die_y0 + $die_y1) / 2.0}]
set moved 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $slice_master} {
    regexp {^g_slice\\?\[(\d+)\\?\]\.} [$inst getName] -> index
    $iterm connect [$block findNet "clk_leaf_$index"]
    continue
  }
  set x [inst_x $inst]
  if {[inst_y $inst] > $middle} {
    set nearest [lindex [lsort -real -index 0 [lmap tap $north_taps {list [expr {abs([lindex $tap 0] - $x)}] [lindex $tap 1]}]] 0 1]
    $iterm connect $nearest
  } else {
    $iterm connect [lindex $taps [nearest_slice $x]]
  }
  incr moved
}
set taps [concat $taps [lmap tap $north_taps {lindex $tap 1}]]
puts "clock trunk: [llength $::fle_trunk] buffers, levels $levels, root at x $root, $moved top sinks on [llength $taps] taps"

# A skid register's clock gate drives about 270 registers along 125 um of its strip, whose
# tree took about 200 ps behind the gate. The gate's own check then came as early, ahead of
# a late enable from the slice, and the top's registers later than the slice's. Each gate
# gets copies, one for each run of registers along the strip, so that each copy stands
# among the registers that it drives.
set limit $::env(FLE_GATE_FANOUT)
set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set members {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend members [list [inst_x [$iterm getInst]] $iterm]
    }
  }
  set groups [expr {([llength $members] + $limit - 1) / $limit}]
  if {$groups < 2} {
    continue
  }
  set members [lsort -real -index 0 $members]
  set size [expr {double([llength $members]) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set copy $gate
    set net $gated
    if {$group > 0} {
      set name "[$gate getName]_copy_$group"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "${name}_gated"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      incr copies
    }
    set x 0
    set y 0
    set run [lrange $members [expr {int(round($group * $size))}] [expr {int(round(($group + 1) * $size)) - 1}]]
    foreach member $run {
      set iterm [lindex $member 1]
      if {$net ne $gated} {
        $iterm disconnect
        $iterm connect $net
      }
      lassign [[$iterm getInst] getLocation] member_x member_y
      incr x $member_x
      incr y $member_y
    }
    place_on_row $copy [expr {$x / [llength $run]}] [expr {$y / [llength $run]}]
    $copy setPlacementStatus PLACED
  }
}
puts "clock gates: $copies copies"

global_connect
detailed_placement
if {[info exists ::env(FLE_TRUNK_ROUTING)]} {
  source $::env(FLE_TRUNK_ROUTING)
}

# the trunk and its nets stay as built; the taps are the tree builder's
foreach inst $::fle_trunk {
  set_dont_touch [$inst getName]
  set net [[$inst findITerm Y] getNet]
  if {$net ni $taps} {
    set_dont_touch [$net getName]
  }
}

# nets behind the gates and inverters of a clock net
proc nets_behind_gates {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master] && ![string match INV* $master]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found [$output getNet] {*}[nets_behind_gates [$output getNet]]
      }
    }
  }
  return $found
}

# The tree builder balances a tap against the registers behind its gates only once their
# trees stand, so the gated nets and tck get theirs first, and the taps theirs in the flow's step.
set gated {}
foreach net [concat $taps [list [[$block findBTerm tck] getNet]]] {
  foreach behind [nets_behind_gates $net] {
    lappend gated [$behind getName]
  }
}
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets [concat $gated tck]
set tap_names {}
foreach net $taps {
  lappend tap_names [$net getName]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tap_names]]
puts "tree builder: [llength $gated] gated nets and tck first, then [llength $tap_names] taps"

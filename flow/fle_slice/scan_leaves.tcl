# Scan chains stitched again along the clock tree, once it is built. Placement stitched
# each chain through a strip of the slice in placement order, which takes a chain from
# one leaf of the tree to another at almost every step; there the skew and the derates on
# the part of the tree that the two flops don't share outgrow the clock-to-output, and the
# step needs hold cells. Here each chain goes through all the flops of one leaf net before
# it moves to the next leaf, so that a chain changes branch only between leaves.
#
# The leaves are the nets on the flops' clock pins. Each is placed at the centre of its
# flops, and the leaves are shared out in strips west to east as placement's chains were:
# a chain runs south through the west half of its strip and back north through the east
# half, so that it starts and ends near the scan pins on the north edge. Inside a leaf the
# flops follow the nearest neighbour from where the chain enters. The chains keep their
# lengths (within 2% of the mean, under 1,000 flops) and each still ends in the lockup
# latch that drives its scan output. Buffers that fed scan inputs alone are removed.
#
# FLE_CHAINS_IN: placement's chains; FLE_CHAINS: the chains written here.
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# a net left without loads loses the buffers that drove it, back to a net that still has some
proc remove_dangling {net} {
  set removed 0
  while {$net ne "NULL" && [loads_of $net] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# placement's chains: the lockup latch that ends each, and the lengths
set ends [dict create]
set lengths [dict create]
set definitions [open $::env(FLE_CHAINS_IN)]
set header [gets $definitions]
while {[gets $definitions line] >= 0} {
  if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan leaves: $name of chain $chain is not in the design"
    }
    if {[string match DLL* [[$inst getMaster] getName]]} {
      dict set ends $chain $inst
    } else {
      dict incr lengths $chain
    }
  }
}
close $definitions
set chains [dict size $ends]
if {$chains == 0 || $chains != [dict size $lengths]} {
  error "scan leaves: $chains lockup latches for [dict size $lengths] chains in $::env(FLE_CHAINS_IN)"
}

# the scan flops by leaf, each leaf at the centre of its flops
set leaves [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan leaves: [$inst getName] has no clock"
  }
  dict lappend leaves [$net getName] [concat [center $inst] [list $inst]]
  incr total
}
if {$total != [tcl::mathop::+ {*}[dict values $lengths]]} {
  error "scan leaves: $total scan flops, [tcl::mathop::+ {*}[dict values $lengths]] in placement's chains"
}
set groups {}
dict for {net flops} $leaves {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    set sum_x [expr {$sum_x + [lindex $flop 0]}]
    set sum_y [expr {$sum_y + [lindex $flop 1]}]
  }
  set count [llength $flops]
  lappend groups [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count $flops]
}

# strips of about equal flop count west to east, each leaf in the strip where its middle falls
set groups [lsort -real -index 0 $groups]
set per_chain [expr {double($total) / $chains}]
set strips [dict create]
set before 0
foreach group $groups {
  set strip [expr {min($chains - 1, int(($before + [lindex $group 2] / 2.0) / $per_chain))}]
  dict lappend strips $strip $group
  incr before [lindex $group 2]
}

# south through the west half of each strip, north through the east half
set order {}
for {set strip 0} {$strip < $chains} {incr strip} {
  if {![dict exists $strips $strip]} {
    continue
  }
  set members [dict get $strips $strip]
  set half [expr {[llength $members] / 2}]
  set west [lsort -real -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set east [lsort -real -index 1 [lrange $members $half end]]
  lappend order {*}$west {*}$east
}

# flops leaf by leaf, nearest neighbour first inside a leaf
set sequence {}
set x [lindex [center [dict get $ends 0]] 0]
set y [lindex [center [dict get $ends 0]] 1]
foreach group $order {
  set pending [lindex $group 3]
  while {[llength $pending] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $pending {
      set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $pending $best]
    set pending [lreplace $pending $best $best]
    lappend sequence [lindex $flop 2]
    set x [lindex $flop 0]
    set y [lindex $flop 1]
  }
}

# the old stitches come off, with any buffer that fed scan inputs alone
set old_nets [dict create]
foreach inst $sequence {
  set si [$inst findITerm SI]
  set net [$si getNet]
  if {$net ne "NULL"} {
    dict set old_nets [$net getName] $net
    $si disconnect
  }
}
foreach chain [dict keys $ends] {
  set data [[dict get $ends $chain] findITerm D]
  set net [$data getNet]
  if {$net ne "NULL"} {
    dict set old_nets [$net getName] $net
    $data disconnect
  }
}
set removed 0
dict for {name net} $old_nets {
  if {[$block findNet $name] ne "NULL"} {
    incr removed [remove_dangling $net]
  }
}

# the new stitches, each chain as long as placement's
set chain_file [open $::env(FLE_CHAINS) w]
puts $chain_file $header
set first 0
set crossings 0
set new_lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [dict get $lengths $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_leaf ""
  set position 0
  foreach inst [lrange $sequence $first [expr {$first + $length - 1}]] {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr crossings
    }
    set previous_leaf $leaf
    puts $chain_file "$chain $position [$inst getName]"
    incr position
  }
  incr first $length
  set latch [dict get $ends $chain]
  [$latch findITerm D] connect $previous
  puts $chain_file "$chain $position [$latch getName]"
  lappend new_lengths $length
}
close $chain_file
if {$first != $total} {
  error "scan leaves: $first of $total flops stitched"
}
puts "scan leaves: [dict size $leaves] leaves, $chains chains of $new_lengths flops, $crossings steps between leaves, $removed scan buffers removed"

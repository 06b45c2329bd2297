set block [ord::get_db_block]

# Chains follow placement, so they are stitched only on placed cells: after a global
# placement that the flow skipped, every cell would still be where the floorplan left it.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "scan stitch: $unplaced cells are not placed, so the chains can't follow placement"
}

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
  error "nothing drives [$net getName]"
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}

# scan flops by their places after the first global placement
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [concat [center $inst] [list $inst]]
  }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
set base [expr {$total / $chains}]
set extra [expr {$total % $chains}]

# one strip of equal count a chain, west to east; each chain runs south
# along the west half of its strip and back north along the east half,
# so it starts and ends near the scan pins on the north edge
set chain_file [open $::env(FLE_CHAINS) w]
puts $chain_file "# chain position instance; SDFH cells hold the complement, so every flop inverts the shifted bit"
set first 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set strip [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
  set half [expr {$length / 2}]
  set west [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 1 [lrange $strip $half end]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach item [concat $west $east] {
    set flop [lindex $item 2]
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
    puts $chain_file "$chain $position [$flop getName]"
    incr position
  }

  # the chain ends in the lockup latch that drives its scan output
  set latch [driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {![string match DLL* [[$latch getMaster] getName]]} {
    error "scan_out\[$chain\] is driven by [$latch getName], not by a lockup latch"
  }
  set data [$latch findITerm D]
  $data disconnect
  $data connect $previous
  puts $chain_file "$chain $position [$latch getName]"
  lappend lengths $length
}
close $chain_file

# every chain within 2% of the mean, none over 1,000 flops
set mean [expr {double($total) / $chains}]
foreach length $lengths {
  if {$length > 1000 || abs($length - $mean) > 0.02 * $mean} {
    error "scan chains of $lengths flops are out of balance"
  }
}
puts "scan stitch: $chains chains of $lengths flops"

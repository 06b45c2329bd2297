source $::env(FLE_GEOMETRY)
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
set db [ord::get_db]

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

# a top register hangs on the branch of the slice it stands beside; the west column on slice 0's
proc branch {x} {
  set width [dict get $::fle_geometry slice_width]
  set best 0
  set distance inf
  set index 0
  foreach left [dict get $::fle_geometry slice_x] {
    set gap [expr {abs($x - [ord::microns_to_dbu [expr {$left + $width / 2}]])}]
    if {$gap < $distance} {
      set distance $gap
      set best $index
    }
    incr index
  }
  return $best
}

# slices by index
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [dict get $::fle_geometry slice_macro]} {
    regexp {^g_slice\\?\[(\d+)\\?\]\.} [$inst getName] -> index
    dict set slices $index $inst
  }
}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set per_slice [expr {$chains / [dict size $slices]}]

# Each scan input gets a buffer of its own. The port buffering of the flow passes these
# ports by, since the func mode holds them constant, and in run T1 two of them met a
# slice's pins with nothing between. The buffers stand in the west column with the TAP
# and the BIST scheduler, fixed there by flow/fle/west_column.tcl at the height of the
# slice pins that they drive.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set ::fle_scan_in_buffers {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    error "scan_in\[$chain\] drives nothing"
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  set box [[lindex $loads 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend ::fle_scan_in_buffers $buffer
}
source $::env(FLE_FLOW)/fle/west_column.tcl

# flops of each slice chain, from the slice's chain definitions, where the latch comes last
set slice_lengths {}
set definitions [open $::env(FLE_SLICE_CHAINS)]
foreach line [split [read $definitions] "\n"] {
  if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    dict set slice_lengths $chain $position
  }
}
close $definitions

# top scan flops dealt to the chains in west-to-east order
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
set middle [ord::microns_to_dbu [expr {[lindex [dict get $::fle_geometry die] 3] / 2}]]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

set chain_file [open $::env(FLE_CHAINS) w]
puts $chain_file "# chain position kind name; SDFH cells hold the complement, so every flop inverts the shifted bit"
set first 0
set lengths {}
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set index [expr {$chain / $per_slice}]
  set slice_chain [expr {$chain % $per_slice}]
  set slice [dict get $slices $index]
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set slice_out [$slice findITerm "scan_out\[$slice_chain\]"]
  if {[$slice_out getNet] ne $port_net} {
    error "scan_out\[$chain\] is not slice $index's scan_out\[$slice_chain\]"
  }
  puts $chain_file "$chain 0 slice [$slice getName] chain $slice_chain flops [dict get $slice_lengths $slice_chain]"

  # the slice's chain ends in its lockup latch, which now feeds the segment beside it
  $slice_out disconnect
  set previous [odb::dbNet_create $block "scan_link_$chain"]
  $slice_out connect $previous
  set previous_flop ""
  set previous_branch $index

  # north strip west to east, then south strip back west
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set segment [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
  set north {}
  set south {}
  foreach item $segment {
    if {[lindex $item 1] >= $middle} {
      lappend north $item
    } else {
      lappend south $item
    }
  }
  set north [lsort -integer -index 0 $north]
  set south [lsort -integer -decreasing -index 0 $south]
  set position 1
  foreach item [concat $north $south] {
    lassign $item x y flop
    set flop_branch [branch $x]
    if {$previous_flop ne "" && $flop_branch != $previous_branch} {
      # a lockup latch on the launching branch where the chain crosses to another
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$position"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous [output_net $latch Q]
      lassign [center $previous_flop] latch_x latch_y
      $latch setLocation $latch_x $latch_y
      $latch setPlacementStatus PLACED
      puts $chain_file "$chain $position lockup [$latch getName]"
      incr position
      incr lockups
    }
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
    set previous_flop $flop
    set previous_branch $flop_branch
    puts $chain_file "$chain $position flop [$flop getName]"
    incr position
  }

  # the last flop drives the scan output through a buffer of its own
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  if {$previous_flop ne ""} {
    lassign [center $previous_flop] buffer_x buffer_y
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
  }
  puts $chain_file "$chain $position port scan_out\[$chain\]"
  lappend lengths [expr {[dict get $slice_lengths $slice_chain] + $length}]
}
close $chain_file

# the new latches and buffers join the supply nets
global_connect

# every chain within 2% of the mean, none over 1,000 flops
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / $chains}]
foreach length $lengths {
  if {$length > 1000 || abs($length - $mean) > 0.02 * $mean} {
    error "scan chains of $lengths flops are out of balance"
  }
}
puts "scan stitch: $chains chains of [lsort -unique -integer $lengths] flops, $total top flops, $lockups lockup latches"

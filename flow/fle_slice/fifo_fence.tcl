source $::env(FLE_GEOMETRY)
set block [ord::get_db_block]

proc area {cells} {
  set total 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set total [expr {$total + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$total / [[ord::get_db_block] getDbUnitsPerMicron] ** 2}]
}

# output fifo, result register and the last stage's registers
set last [expr {[dict get $::fle_geometry stages] - 1}]
set result {}
set fifo {}
set stage {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_output\.(res_|head_valid|u_head_gate\.)} $name]} {
    lappend result $inst
  } elseif {[string match u_output.* $name]} {
    lappend fifo $inst
  } elseif {[regexp {^g_stage\[(\d+)\]\.} $name -> index] && $index == $last && ![[$inst getMaster] isBlock]} {
    lappend stage $inst
  }
}
if {[llength $result] == 0 || [llength $fifo] == 0 || [llength $stage] == 0} {
  error "output fifo, result register or stage $last not found"
}
set register_area [area $fifo]
set stage_area [area $stage]

# The read mux and the other gates whose every load is in the fifo or the result register
# have no names of their own after synthesis. They join the fifo, because its fence keeps
# every cell outside its group out.
set members [dict create]
foreach inst [concat $result $fifo] {
  dict set members $inst 1
}
set pending [concat $result $fifo]
while {[llength $pending] > 0} {
  set pending [lassign $pending inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set gate [$driver getInst]
      if {![$driver isOutputSignal] || [dict exists $members $gate] || [[$gate getMaster] isSequential]} {
        continue
      }
      set inner 1
      foreach output [$gate getITerms] {
        if {![$output isOutputSignal]} {
          continue
        }
        if {[$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]] > 0} {
          set inner 0
          break
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
            set inner 0
            break
          }
        }
      }
      if {$inner} {
        dict set members $gate 1
        lappend fifo $gate
        lappend pending $gate
      }
    }
  }
}

# the channel that faces the last stage's column
set channel_west ""
dict for {index channel} [dict get $::fle_geometry channels] {
  if {$last in [dict get $channel stages]} {
    set channel_west [dict get $channel x0]
    set channel_east [dict get $channel x1]
  }
}
if {$channel_west eq ""} {
  error "no channel serves stage $last"
}
set column [dict get $::fle_geometry columns $last]
lassign [dict get $::fle_geometry die] die_x0 die_y0 die_x1 die_y1
set south [dict get $::fle_geometry south]
set north [expr {$die_y1 - [dict get $::fle_geometry north]}]

# rows of the channel, cut back from the columns by the halo
set row_west [ord::microns_to_dbu $channel_east]
set row_east [ord::microns_to_dbu $channel_west]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= [ord::microns_to_dbu $channel_west] && [$box xMax] <= [ord::microns_to_dbu $channel_east]} {
    set row_west [expr {min($row_west, [$box xMin])}]
    set row_east [expr {max($row_east, [$box xMax])}]
    set site [[$row getSite] getWidth]
  }
}
if {$row_west >= $row_east} {
  error "no rows in the channel of stage $last"
}

# The stage keeps the side of the channel beside its macros' pins, and the fifo takes the
# other side in proportion to its register area against the stage's.
set share [expr {$register_area / ($register_area + $stage_area)}]
set fifo_width [expr {int(($row_east - $row_west) * $share / $site) * $site}]
if {[dict get $column orient] eq "MY"} {
  set fifo_west [expr {$row_east - $fifo_width}]
  set fifo_east [ord::microns_to_dbu $channel_east]
} else {
  set fifo_west [ord::microns_to_dbu $channel_west]
  set fifo_east [expr {$row_west + $fifo_width}]
}

proc fence {name cells x0 y0 x1 y1} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  set rows 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$width > 0 && $height > 0} {
      set rows [expr {$rows + double($width) * $height}]
    }
  }
  set rows [expr {$rows / [[ord::get_db_block] getDbUnitsPerMicron] ** 2}]
  puts [format "fence %s: %d cells, %.1f um2 in %.2f-%.2f x %.2f-%.2f um, %.1f%% of its rows" $name [llength $cells] \
    [area $cells] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1] \
    [expr {100 * [area $cells] / $rows}]]
}

# fifo in the channel, result register in the north band over the last column and its channel
fence output_fifo $fifo $fifo_west [ord::microns_to_dbu $south] $fifo_east [ord::microns_to_dbu $north]
set result_west [expr {min([dict get $column x], $channel_west)}]
fence result_register $result [ord::microns_to_dbu $result_west] [ord::microns_to_dbu $north] \
  [ord::microns_to_dbu $die_x1] [ord::microns_to_dbu $die_y1]

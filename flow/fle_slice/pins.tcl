source $::env(FLE_GEOMETRY)
lassign [dict get $::fle_geometry die] die_x0 die_y0 die_x1 die_y1

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# clock at the middle of the south edge
place_pin -pin_name clk -layer M5 -location [list [expr {($die_x0 + $die_x1) / 2}] $die_y0] -force_to_die_boundary

# key and command buses from the south, results to the north
set_io_pin_constraint -pin_names [ports_matching {key_* cfg_* rst_n}] -region bottom:*

# scan and memory test at the west end of the north edge
set test_end 20
set_io_pin_constraint -pin_names [ports_matching {scan_* test_mode mbist_*}] -region top:$die_x0-$test_end

# Results leave over the last stage's column and its channel, so that the output FIFO and the
# result register stay there and in the north band above them.
set last [expr {[dict get $::fle_geometry stages] - 1}]
set result_start [dict get [dict get [dict get $::fle_geometry columns] $last] x]
dict for {index channel} [dict get $::fle_geometry channels] {
  if {$last in [dict get $channel stages]} {
    set result_start [expr {min($result_start, [dict get $channel x0])}]
  }
}
set_io_pin_constraint -pin_names [ports_matching {res_*}] -region top:$result_start-$die_x1

source $::env(FLE_GEOMETRY)
lassign [dict get $::fle_geometry die] die_x0 die_y0 die_x1 die_y1
set width [dict get $::fle_geometry slice_width]

proc port_bits {name first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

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

# clock at the middle of the west edge, with test, TAP and reset around it
place_pin -pin_name clk -layer M4 -location [list $die_x0 [expr {($die_y0 + $die_y1) / 2}]] -force_to_die_boundary
set_io_pin_constraint -pin_names [ports_matching {rst_n scan_* test_mode tck tms tdi tdo trst_n}] -region left:*

# each slice's key bus below it and its result bus above it
set slices [llength [dict get $::fle_geometry slice_x]]
set result_width [expr {[llength [ports_matching {res_vector*}]] / $slices}]
set index 0
foreach x [dict get $::fle_geometry slice_x] {
  set span "[format %.3f $x]-[format %.3f [expr {$x + $width}]]"
  set key [concat [port_bits key_valid $index 1] [port_bits key_ready $index 1] \
    [port_bits key_header [expr {$index * 256}] 256] [port_bits key_tag [expr {$index * 16}] 16]]
  set result [concat [port_bits res_valid $index 1] [port_bits res_ready $index 1] \
    [port_bits res_vector [expr {$index * $result_width}] $result_width] [port_bits res_tag [expr {$index * 16}] 16]]
  set_io_pin_constraint -pin_names $key -region bottom:$span
  set_io_pin_constraint -pin_names $result -region top:$span
  incr index
}

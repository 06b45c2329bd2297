# The bypass fold reads the exact-match row address, the CRC of the key, which settles late
# in the cycle, and its registers hang on leaves that the tree clocks ahead of the key
# registers, for the macro's read. The cells of the CRC on the fold's late paths in capture
# take the SLVT flavour of the same cell: the footprint and the pins stay, so nothing moves
# and no wire changes. Each round swaps the cells of the paths still short of the margin.
set scene $::env(FLE_ECO1_VT_SCENE)
set margin $::env(FLE_ECO1_VT_MARGIN)
set endpoints {}
foreach stage {0 1 2 3 4} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend endpoints [get_pins "g_stage\\\[$stage\\\].u_stage.exact_data\\\[$bit\\\]\$_DFF_P_/D"]
  }
}

set swapped 0
for {set round 1} {$round <= 6} {incr round} {
  set paths [find_timing_paths -to $endpoints -scene $scene -path_delay max -slack_max $margin \
    -group_path_count 400 -endpoint_path_count 8]
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -of_objects [get_property $point pin]]
      if {$cell eq ""} {
        continue
      }
      set master [get_property $cell ref_name]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavour]} {
        continue
      }
      if {[get_property [lindex [get_lib_cells */$master] 0] is_sequential]} {
        continue
      }
      dict set cells [get_full_name $cell] $base
    }
  }
  if {[dict size $cells] == 0} {
    break
  }
  dict for {name base} $cells {
    replace_cell [get_cells $name] [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
    incr swapped
  }
  puts "eco vt swap round $round: [dict size $cells] cells, worst [format %.1f [get_property [lindex $paths 0] slack]] ps before"
}
puts "eco vt swap: $swapped cells to SLVT"

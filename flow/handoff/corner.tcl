# the libraries of one corner; the stock flow keeps no list of its own for the typical corner
proc corner_libraries {corner} {
  if {$corner eq "typical"} {
    return [concat $::env(TC_NLDM_LIB_FILES) $::env(FLE_TYPICAL_BLOCK_LIBS)]
  }
  return $::env([string toupper $corner]_LIB_FILES)
}

proc read_corner {corner args} {
  foreach library [corner_libraries $corner] {
    read_liberty {*}$args $library
  }
}

# a copy of the constraints without driving cells, which would enter every arc of a view
proc without_driving_cells {source copy} {
  set file [open $source]
  set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*set_driving_cell\s}]
  close $file
  set file [open $copy w]
  puts $file [join $lines "\n"]
  close $file
}

# Port paths by the flow's timer, for comparison with sign-off's figures (scripts/port_timing.py).
# FLE_SPEF_DIR names sign-off's extracted wires (SS.spef, FF.spef); empty, the flow extracts its own.
source $::env(FLE_FLOW)/load_stage.tcl
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLE_FLOW)/port_reference.tcl
set ::clock_tree_built 1

if {$::env(FLE_SPEF_DIR) ne ""} {
  set wires {
    read_spef -corner slow $::env(FLE_SPEF_DIR)/SS.spef
    read_spef -corner fast $::env(FLE_SPEF_DIR)/FF.spef
  }
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(FLE_REPORT).spef
  set wires { read_spef $::env(FLE_REPORT).spef }
}

if {[fle_port_reference]} {
  fle_read_port_modes $::env(FLE_SDC) $::env(FLE_MODE) {slow fast} $wires
} else {
  uplevel #0 $wires
  set ::env(SIGNOFF_MODE) $::env(FLE_MODE)
  read_sdc $::env(FLE_SDC)
  uplevel #0 $wires
}
file delete -force $::env(FLE_REPORT).spef

# each tool's worst path at sign-off's endpoints, setup and hold at both corners
set report [open $::env(FLE_REPORT) w]
foreach corner {slow fast} {
  foreach side {max min} {
    set list $::env(FLE_PORT_ENDS)/${corner}_$side.txt
    set names [split [string trim [read [set file [open $list]]]] \n]
    close $file
    foreach line $names {
      lassign $line name start
      set pattern [string map {[ \\[ ] \\]} $name]
      set pins [get_ports -quiet $pattern]
      if {![llength $pins]} {
        set pins [get_pins -quiet $pattern]
      }
      set from {}
      if {$start ne "-"} {
        set from [get_ports -quiet [string map {[ \\[ ] \\]} $start]]
      }
      if {[llength $pins] != 1 || ($start ne "-" && [llength $from] != 1)} {
        puts $report "$corner $side $name unmatched"
        continue
      }
      # the worst over the path groups that the endpoint stands in
      set arguments [list -to $pins -path_delay $side -corner $corner -format end -digits 4]
      if {$start ne "-"} {
        lappend arguments -from $from
      }
      with_output_to_variable text {report_checks {*}$arguments}
      set slack ""
      foreach row [split $text \n] {
        if {[regexp {\s(-?[\d.]+)\s+\((MET|VIOLATED)\)} $row -> value]} {
          if {$slack eq "" || $value < $slack} {
            set slack $value
          }
        }
      }
      puts $report "$corner $side $name [expr {$slack eq "" ? "unconstrained" : $slack}]"
    }
  }
}
close $report

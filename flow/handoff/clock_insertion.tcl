# Clock insertion delay from the clk and tck ports to the registers that the port budgets
# count from, at each corner, on extracted wires. The SDC's driving cells are left out, as
# in the timing views, so the figures run from the port itself.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(FLE_FLOW)/handoff/corner.tcl
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  read_corner $corner -corner $corner
}
read_db $::env(FLE_DB)
without_driving_cells $::env(FLE_SDC) $::env(FLE_WORK)/clock_insertion.sdc

source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(FLE_WORK)/clock_insertion.spef
write_spef $spef

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(FLE_WORK)/clock_insertion.sdc
read_spef $spef
file delete $spef

# rising-edge arrival at a clock pin, midway between early and late, in ps
proc arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

# The registers of the budgets' mean: edge-triggered on the rising edge, no macro, no clock
# gate. mean_clock_arrival gives the mean itself; the spread is read here.
proc spread {clock corner} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    set time [arrival $pin $clock $corner]
    if {$time ne ""} {
      lappend arrivals $time
    }
  }
  if {![llength $arrivals]} {
    error "no register of $clock at the $corner corner"
  }
  list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

set clocks [lmap clock [all_clocks] {get_name $clock}]
set record [open $::env(FLE_INSERTION) w]
set table {}
foreach corner $corners {
  foreach clock $clocks {
    set mean [mean_clock_arrival $clock $corner]
    lassign [spread $clock $corner] count low high
    puts $record [format "insertion %s %s mean %.1f min %.1f max %.1f registers %d" $corner $clock $mean $low $high $count]
    lappend table [list $corner $clock $count $mean $low $high]
  }
}
close $record

puts [format "%-8s %-6s %10s %10s %10s %10s" corner clock registers "mean ps" "min ps" "max ps"]
foreach row $table {
  puts [format "%-8s %-6s %10d %10.1f %10.1f %10.1f" {*}$row]
}

# one corner's SPEF against the final netlist, in a fresh session
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(FLE_FLOW)/handoff/corner.tcl
set corner $::env(FLE_CORNER)
read_corner $corner
read_verilog $::env(FLE_NETLIST)
link_design $::env(FLE_CELL)
read_spef $::env(FLE_SPEF)

# Every net with a driver and a load must come with its wires. A driver whose net has no
# load has no wire either, and is counted apart.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} $text -> count names partial]} {
  error "read-back: no annotation report for $::env(FLE_SPEF)"
}
set loaded {}
set idle 0
foreach name [split [string trim $names] "\n"] {
  set pin [get_pins -quiet [string trim $name]]
  if {$pin eq ""} {
    set pin [get_ports -quiet [string trim $name]]
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend loaded [string trim $name]
  } else {
    puts "no load: [string trim $name]"
    incr idle
  }
}
set nets [llength [get_nets *]]
puts "read-back $::env(FLE_CELL) $corner: $nets nets, [llength $loaded] loaded drivers without wires, $partial partly without, $idle drivers without a load"
if {[llength $loaded] || $partial > 0 || $count != [llength $loaded] + $idle} {
  error "read-back: $::env(FLE_SPEF) leaves drivers of $::env(FLE_NETLIST) without wires: [lrange $loaded 0 9]"
}

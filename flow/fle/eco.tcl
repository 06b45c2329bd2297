# The top's timing ECO: tools/eco.tcl with the late port budgets read as sign-off reads them.
#
# Port delays count from the clock's arrival at a reference register (at_mean_arrival).
# Sign-off launches an input's late path at that register's late clock arrival, the
# place-and-route timer at its early one: in run T2 the same path of key_header[596]
# started 877.7 ps after the edge in sign-off and 823.7 ps in the flow, at SS, which made
# the flow's +5.5 ps a miss of 29 ps, on 864 endpoints. At the top's 850 ps of insertion the
# 5% derates put about 55 ps between the two. Here each late input delay that counts from
# a reference pin grows by the gap between that pin's late and early arrival at the slow
# corner, so that the ECO repairs against sign-off's launch.

rename set_input_delay fle_sdc_set_input_delay
proc set_input_delay {args} {
  set at [lsearch -exact $args -max]
  set pin [lsearch -exact $args -reference_pin]
  if {$at >= 0 && $pin >= 0} {
    set reference [lindex $args [expr {$pin + 1}]]
    with_output_to_variable text {report_arrival -scene slow -digits 3 $reference}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no clock arrival at the reference pin [get_full_name $reference]"
    }
    set delay_at [expr {$at + 1}]
    set delay [lindex $args $delay_at]
    if {![string is double -strict $delay]} {
      error "set_input_delay -max is not followed by its delay: $args"
    }
    set gap [expr {$late - $early}]
    lset args $delay_at [expr {$delay + $gap}]
    puts [format "late input delay from %s: %.1f + %.1f ps" [get_full_name $reference] $delay $gap]
  }
  fle_sdc_set_input_delay {*}$args
}

source $::env(FLE_FLOW)/../tools/eco.tcl

# The top's timing ECO: tools/eco.tcl with the late port budgets read as sign-off reads them.
#
# Port delays count from the clock's arrival at a reference register (at_mean_arrival).
# Sign-off launches an input's late path at that register's late clock arrival and credits
# the clock path that the reference and the capture register share (CRPR); the
# place-and-route timer launches it at the reference's early arrival. In run T2 the same
# path of key_header[596] started 877.7 ps after the edge in sign-off and 823.7 ps in the
# flow, at SS. Each late input delay that counts from a reference pin therefore grows by
# the late-early gap of the clock path that the reference does not share with the port's
# capture registers, at the slow corner: the gap at the reference less the gap at the last
# tree node common to both. A port with several capture registers takes the largest.
# Run T4 grew them by the whole gap at the reference (63 ps), which left the flow 61 ps
# short of sign-off.

source $::env(FLE_FLOW)/fle/clock_arrival.tcl

# early and late rising clk at a pin, at the slow corner
proc clock_window {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  list $early $late
}

# the tree's drivers from a clock pin back to the port, nearest the pin first
proc clock_drivers {iterm} {
  set drivers {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    lappend drivers $driver
    set inst [$driver getInst]
    set net NULL
    foreach name {A CLK} {
      set input [$inst findITerm $name]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return $drivers
}

# the clock pin of the register or slice that captures at a data pin
proc capture_clock {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return NULL
  }
  set inst [$iterm getInst]
  foreach name {CLK clk} {
    set clock [$inst findITerm $name]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      return $clock
    }
  }
  return NULL
}

# late-early gap at the last driver that two clock paths share, 0 where only the port is
proc shared_gap {reference capture} {
  set common ""
  foreach a [lreverse $reference] b [lreverse $capture] {
    if {$a ne $b} {
      break
    }
    set common $a
  }
  if {$common eq ""} {
    return 0.0
  }
  lassign [clock_window [get_pins [timing_pin_name $common]]] early late
  expr {$late - $early}
}

rename set_input_delay fle_sdc_set_input_delay
proc set_input_delay {args} {
  set at [lsearch -exact $args -max]
  set pin [lsearch -exact $args -reference_pin]
  if {$at < 0 || $pin < 0} {
    return [fle_sdc_set_input_delay {*}$args]
  }
  set reference [lindex $args [expr {$pin + 1}]]
  lassign [clock_window $reference] early late
  set reference_gap [expr {$late - $early}]
  set reference_path [clock_drivers [sta::sta_to_db_pin $reference]]
  set delay [lindex $args [expr {$at + 1}]]
  if {![string is double -strict $delay]} {
    error "set_input_delay -max is not followed by its delay: $args"
  }

  # ports grouped by their growth, each capture clock's shared gap found once
  set gaps [dict create]
  set groups [dict create]
  foreach port [lindex $args end] {
    set growth 0.0
    foreach endpoint [get_fanout -from $port -endpoints_only -flat] {
      set clock [capture_clock $endpoint]
      if {$clock eq "NULL"} {
        continue
      }
      set key [[$clock getNet] getName]
      if {![dict exists $gaps $key]} {
        dict set gaps $key [expr {$reference_gap - [shared_gap $reference_path [clock_drivers $clock]]}]
      }
      set growth [expr {max($growth, [dict get $gaps $key])}]
    }
    dict lappend groups [format %.1f $growth] $port
  }
  dict for {growth ports} $groups {
    set words $args
    lset words [expr {$at + 1}] [expr {$delay + $growth}]
    lset words end $ports
    fle_sdc_set_input_delay {*}$words
    puts [format "late input delay from %s: %.1f + %.1f ps on %d ports (%.1f at the reference)" \
      [get_full_name $reference] $delay $growth [llength $ports] $reference_gap]
  }
}

source $::env(FLE_FLOW)/../tools/eco.tcl

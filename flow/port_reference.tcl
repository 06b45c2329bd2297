# Port budgets with sign-off's reference (FLE_PORT_REFERENCE = signoff).
#
# The constraints time each port against the register nearest the mean clock arrival
# (-reference_pin). Sign-off picks that register at each corner on its own, and takes its
# late arrival for -max and its early arrival for -min, with no reconvergence credit. The
# place-and-route timer picks one register for both corners, and times an output against
# it as a capture clock: its early arrival and a reconvergence credit for setup, its late
# arrival for hold (run X1). With this setting each corner gets a mode of its own, and every
# delay with a reference pin is set against a virtual copy of the clock whose latency is
# sign-off's arrival of sign-off's register at that corner. Released levels leave it off,
# so that their layouts rebuild as they were.

proc fle_port_reference {} {
  expr {[info exists ::env(FLE_PORT_REFERENCE)] && $::env(FLE_PORT_REFERENCE) eq "signoff"}
}

# early and late arrival of the register nearest the mean, at one scene
proc fle_reference_arrival {clock scene} {
  if {[dict exists $::fle_reference $clock $scene]} {
    return [dict get $::fle_reference $clock $scene]
  }
  set sinks [::clock_arrival::sinks $clock]
  if {![dict exists $sinks $scene]} {
    error "port reference: no register arrival of $clock at $scene"
  }
  set pins [dict get $sinks $scene]
  set mean [::clock_arrival::mean $pins]
  set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name pin

  set head "([get_name [lindex [get_clocks $clock] 0]] ^) r "
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "port reference: no arrival read at $name"
  }
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set arrival [dict create pin $name early [expr {$early - $rise}] late [expr {$late - $rise}]]
  dict set ::fle_reference $clock $scene $arrival
  puts [format "port reference %s %s: %s, early %.2f late %.2f, mean %.2f" $clock $scene $name \
    [dict get $arrival early] [dict get $arrival late] $mean]
  return $arrival
}

# The clock's uncertainties, kept for the port clocks
proc fle_port_uncertainty {args} {
  uplevel 1 [list fle_tool_set_clock_uncertainty {*}$args]
  set side both
  foreach flag {-setup -hold} {
    if {$flag in $args} {
      set side [string range $flag 1 end]
    }
  }
  foreach clock [get_clocks -quiet [lindex $args end]] {
    dict set ::fle_port_uncertainties [get_name $clock] $side [lsearch -inline -not -glob [lrange $args 0 end-1] -*]
  }
}

# A port clock: a virtual copy of the clock whose source latency is sign-off's reference
# arrival, the late one for -max delays and the early one for -min delays. Being clock
# latency, it is left out where an exception ignores the clock latency, as sign-off leaves
# out the reference pin's arrival there.
proc fle_port_clock {clock side} {
  set name ${clock}_port_$side
  if {[llength [get_clocks -quiet $name]]} {
    return $name
  }
  set master [lindex [get_clocks $clock] 0]
  set arrival [fle_reference_arrival $clock $::fle_port_scene]
  create_clock -name $name -period [sta::time_sta_ui [$master period]] \
    -waveform [lmap edge [$master waveform] { sta::time_sta_ui $edge }]
  set_clock_latency -source [dict get $arrival [expr {$side eq "max" ? "late" : "early"}]] [get_clocks $name]
  if {[dict exists $::fle_port_uncertainties $clock]} {
    dict for {check value} [dict get $::fle_port_uncertainties $clock] {
      set flags [expr {$check eq "both" ? {} : "-$check"}]
      fle_tool_set_clock_uncertainty {*}$flags $value [get_clocks $name]
    }
  }
  return $name
}

# set_input_delay and set_output_delay with a reference pin, each side on its port clock
proc fle_port_delay {command args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0 || ![info exists ::fle_port_scene]} {
    return [uplevel 1 [list fle_tool_$command {*}$args]]
  }
  set args [lreplace $args $at [expr {$at + 1}]]
  set sides [lmap side {max min} { expr {"-$side" in $args ? $side : [continue]} }]
  if {![llength $sides]} {
    set sides {max min}
  }
  set args [lsearch -all -inline -not -regexp $args {^-(max|min|add_delay)$}]
  set at [lsearch -exact $args -clock]
  set clock [lindex $args [expr {$at + 1}]]
  foreach side $sides {
    set words [lreplace $args [expr {$at + 1}] [expr {$at + 1}] [fle_port_clock $clock $side]]
    uplevel 1 [list fle_tool_$command -$side -add_delay {*}$words]
  }
}

# One mode a corner, each read with sign-off's port reference. The wires (a script) are read
# once the scenes stand, since the reference arrivals are taken while the constraints are
# read, and again after them, for the loads that the constraints set. The scenes of the
# platform's corners can't be removed: they are left to a mode without constraints, where
# they time nothing, and the new scenes take their names.
proc fle_read_port_modes {sdc mode scenes wires} {
  set ::fle_reference [dict create]
  foreach command {set_input_delay set_output_delay} {
    if {[info commands fle_tool_$command] eq ""} {
      rename $command fle_tool_$command
      interp alias {} $command {} fle_port_delay $command
    }
  }
  if {[info commands fle_tool_set_clock_uncertainty] eq ""} {
    rename set_clock_uncertainty fle_tool_set_clock_uncertainty
    interp alias {} set_clock_uncertainty {} fle_port_uncertainty
  }
  if {![info exists ::fle_corners_parked]} {
    set_mode platform_corners
    set ::fle_corners_parked 1
  }

  foreach scene $scenes corner {slow fast} {
    set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
    set_mode ${mode}_$corner
    define_scene $scene -mode ${mode}_$corner -liberty $libraries
  }
  uplevel #0 $wires
  foreach scene $scenes corner {slow fast} {
    set ::env(SIGNOFF_MODE) $mode
    set ::fle_port_scene $scene
    set ::fle_port_uncertainties [dict create]
    read_sdc -mode ${mode}_$corner $sdc
    unset ::fle_port_scene
  }
  uplevel #0 $wires
}

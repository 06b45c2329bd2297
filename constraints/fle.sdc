source /opt/signoff/sdc.tcl

# mode from sign-off, func in the flow
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture mbist tap}} {
  error "fle.sdc: unknown mode $mode"
}

# core clock, 100 MHz in scan shift
set period 1000
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test clock
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test pins
if {$mode eq "shift"} {
  # Scan shift runs with the reset synchronizers bypassed. scan_en stays free, so that
  # the capture-to-shift paths and the clock gates' test enables are timed too.
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "capture"} {
  # at-speed capture runs with the reset synchronizers bypassed
  set_case_analysis 1 [get_ports test_mode]
  # launch and capture take functional data
  set_case_analysis 0 [get_ports scan_en]
} else {
  # functional, BIST and TAP operation use the reset synchronizers
  set_case_analysis 0 [get_ports test_mode]
  # the chains do not shift outside scan test
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports {key_ready res_valid res_vector* res_tag*}]

# port budgets, from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# key bus, from the parser
set key_in [get_ports {key_valid key_header* key_tag*}]
set_input_delay {*}$outside -max 400 $key_in
set_input_delay {*}$outside -min 0 $key_in
set_output_delay {*}$outside -max 450 [get_ports key_ready]
set_output_delay {*}$outside -min 0 [get_ports key_ready]

# result bus, to the action stage
set res_out [get_ports {res_valid res_vector* res_tag*}]
set_output_delay {*}$outside -max 450 $res_out
set_output_delay {*}$outside -min 0 $res_out
set_input_delay {*}$outside -max 400 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# scan
set scan_outputs [get_ports scan_out*]
if {$mode eq "shift"} {
  set scan_inputs [get_ports {scan_in* scan_en test_mode}]
  set_input_delay {*}$outside -max 4500 $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max 4500 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
} else {
  # With scan_en at 0 the scan flops ignore SI, but the kit's Liberty checks SI without
  # a condition on SE: hold the scan inputs, so that no path is timed from them.
  set_case_analysis 0 [get_ports scan_in*]
  # The tester strobes scan_out only while shifting, and the first bit after a capture
  # leaves on a shift cycle. At speed the port keeps a nominal 100 ps that bounds its path.
  set_output_delay {*}$outside -max 100 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
}

# tap, against tck
set tap [at_mean_arrival tck]
set tap_in [get_ports {tms tdi trst_n}]
set_input_delay {*}$tap -max 9000 $tap_in
set_input_delay {*}$tap -min 0 $tap_in
set_output_delay {*}$tap -max 9000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# core reset
if {$mode in {func mbist tap}} {
  # rst_n is asynchronous and reaches only the reset synchronizers. Bounding it to one
  # core cycle at every synchronizer lets the top's two extra stages release it after
  # every slice.
  set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
} else {
  # With test_mode high, rst_n reaches the synchronous reset of every core register
  # through the bypasses, and the tester holds it through each capture. The bound
  # only keeps the reset tree within two core cycles.
  set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_n]
}
# the release is asynchronous to clk, so no hold or removal check applies to rst_n
set_false_path -hold -from [get_ports rst_n]

# The TAP takes trst_n on its flops' asynchronous resets. IEEE 1149.1 has tms held high
# while it rises, so the release needs no synchronizer. It is bounded to the tck period
# from the edge that the tester drives it against, the same window as tms and tdi.
set_max_delay 20000 -ignore_clock_latency -from [get_ports trst_n]
# the release is asynchronous to tck, so no hold or removal check applies to trst_n
set_false_path -hold -from [get_ports trst_n]

# The BIST start bit enters the core through a two-flop synchronizer. One core cycle
# to its first stage keeps the start latency at two to three cycles.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# the start bit is synchronized, so no hold check applies from tck to clk
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Done enters the tck domain through a two-flop synchronizer, and the TAP takes the fail
# map only when the synchronized done rises, at least one tck period after the map was
# final. Two core cycles cover the route from the far slice and lie far inside that.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# done is synchronized and the fail map qualified by it, so no hold check applies from clk to tck
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

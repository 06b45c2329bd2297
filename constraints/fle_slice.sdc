source /opt/signoff/sdc.tcl

# mode from sign-off, func in the flow
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture mbist}} {
  error "fle_slice.sdc: unknown mode $mode"
}

# core clock, 100 MHz in scan shift
set period 1000
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test pins
if {$mode eq "shift"} {
  # Scan shift runs with the reset synchronizer bypassed. scan_en stays free, so that
  # the capture-to-shift paths and the clock gates' test enables are timed too.
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "capture"} {
  # at-speed capture runs with the reset synchronizer bypassed
  set_case_analysis 1 [get_ports test_mode]
  # launch and capture take functional data
  set_case_analysis 0 [get_ports scan_en]
} else {
  # functional and BIST operation use the reset synchronizer
  set_case_analysis 0 [get_ports test_mode]
  # the chains do not shift outside scan test
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the macros have only a typical view
set macros [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64}]
if {[llength $macros]} {
  set_timing_derate -early -cell_delay 0.90 $macros
  set_timing_derate -late -cell_delay 1.10 $macros
}

# drivers and loads, a strip register of the top and its wire
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets. Each port but the scan ports meets a register of the top beside this
# slice, in the 10 um south strip (key, cfg) or the 8 um north strip (results, BIST).
# Those registers hang on the branch that feeds the clock pin at the middle of the
# south edge, balanced to this slice's mean arrival. Half of the core's 100 ps skew is
# their offset from that mean, and the other half is this slice's own spread, which its
# timing holds. Inputs: 50 + 70 (clock to output at SS, derated) + 10 (strip wire) = 130,
# taken as 150, and -50 + 29 (clock to output at FF) = -21, taken as -25. Outputs:
# 50 + 40 (setup at SS) + 10 = 100 before the edge, and 50 after it (hold is under 1 ps).
set outside [at_mean_arrival clk]

# key bus, from the key skid register
set key_in [get_ports {key_valid key_header* key_tag*}]
set_input_delay {*}$outside -max 150 $key_in
set_input_delay {*}$outside -min -25 $key_in
set_output_delay {*}$outside -min -50 [get_ports key_ready]

# key_ready and res_valid do not end on a register at the top: through about 110 ps of
# the skid register's logic they reach the enables of its clock gates, whose clock pins
# sit about 130 ps ahead of the registers that they gate, and the gate's setup is 70 ps
# at SS. Run T1 missed by 84 ps there (key_ready, -83.7 ps) and met by 15 ps (res_valid)
# with the budget of 100 above: 50 + 110 + 130 + 70 = 360, taken as 450.
set_output_delay {*}$outside -max 450 [get_ports {key_ready res_valid}]

# result bus, to the result skid register
set res_out [get_ports {res_valid res_vector* res_tag*}]
set_output_delay {*}$outside -max 100 [get_ports {res_vector* res_tag*}]
set_output_delay {*}$outside -min -50 $res_out
set_input_delay {*}$outside -max 150 [get_ports res_ready]
set_input_delay {*}$outside -min -25 [get_ports res_ready]

# command bus, from this slice's broadcast stage (cfg_readback_en is tied at the top)
set cfg_in [get_ports {cfg_valid cfg_read cfg_table* cfg_stage* cfg_row* cfg_way cfg_data* cfg_tag* cfg_readback_en}]
set_input_delay {*}$outside -max 150 $cfg_in
set_input_delay {*}$outside -min -25 $cfg_in
set_output_delay {*}$outside -max 100 [get_ports cfg_applied]
set_output_delay {*}$outside -min -50 [get_ports cfg_applied]

# BIST control and status, through this slice's BIST broadcast stage. mbist_fail goes
# to the TAP and is held alike, so that its registers stay at the pins.
set bist_in [get_ports {mbist_hold mbist_start}]
set bist_out [get_ports {mbist_idle mbist_done mbist_fail*}]
set_input_delay {*}$outside -max 150 $bist_in
set_input_delay {*}$outside -min -25 $bist_in
set_output_delay {*}$outside -max 100 $bist_out
set_output_delay {*}$outside -min -50 $bist_out

# Scan. In shift the inputs come from the block's west edge (4.5 ns) along the north
# strip, up to 700 ps of repeated wire at SS to the far slice, plus the 50 ps offset:
# 5250. Each chain leaves through its lockup latch into top flops beside the slice, at
# most a slice width (30 ps) away: 50 + 40 + 30 = 120, taken as 150.
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max 150 $scan_outputs
set_output_delay {*}$outside -min -50 $scan_outputs
if {$mode eq "shift"} {
  set scan_inputs [get_ports {scan_in* scan_en test_mode}]
  set_input_delay {*}$outside -max 5250 $scan_inputs
  set_input_delay {*}$outside -min -50 $scan_inputs
} else {
  # At speed scan_en is 0 and no capture uses a scan input, but the kit's Liberty checks
  # SI without a condition on SE. The scan inputs keep a nominal 150 ps and the shift
  # mode's -50 ps, so that the flow, which times func, repairs their hold for shift.
  set_input_delay {*}$outside -max 150 [get_ports scan_in*]
  set_input_delay {*}$outside -min -50 [get_ports scan_in*]
}

# core reset
if {$mode in {func mbist}} {
  # rst_n is asynchronous and reaches only the reset synchronizer. The top allows 1 ns
  # from its port to every synchronizer, so that the top's two extra stages release it
  # after every slice. The route to the far slice takes up to 700 ps, leaving 300 ps here.
  set_max_delay 300 -ignore_clock_latency -from [get_ports rst_n]
} else {
  # With test_mode high, rst_n reaches the synchronous reset of every register through
  # the bypass, and the tester holds it through each capture. The top allows 2 ns, of
  # which the route to the far slice takes 700 ps: 1.3 ns here.
  set_max_delay 1300 -ignore_clock_latency -from [get_ports rst_n]
}
# the release is asynchronous to clk, so no hold or removal check applies to rst_n
set_false_path -hold -from [get_ports rst_n]

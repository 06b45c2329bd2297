# The flow times and repairs the func mode alone, where the constraints hold scan_en and the
# scan inputs constant, so port buffering and repairs pass their nets by. The shift mode is
# read beside func, at both corners, and the design rules of both modes are repaired at once.
set_dont_use $::env(DONT_USE_CELLS)
set ::env(SIGNOFF_MODE) func
read_sdc -mode func $::env(FLE_SDC)
set ::env(SIGNOFF_MODE) shift
read_sdc -mode shift $::env(FLE_SDC)
unset ::env(SIGNOFF_MODE)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)

estimate_parasitics -placement
puts [format "shift mode before repair: setup %.1f, hold %.1f" [worst_slack -max -scene shift_slow] [worst_slack -min -scene shift_fast]]
repair_design

# timing as well, where buffering for the design rules leaves a shift path short
if {[worst_slack -max -scene shift_slow] < 0} {
  repair_timing -setup
}
puts [format "shift mode after repair: setup %.1f, hold %.1f" [worst_slack -max -scene shift_slow] [worst_slack -min -scene shift_fast]]

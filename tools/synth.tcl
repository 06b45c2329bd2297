# gatesyn script, driven by the variables that tools/flow.mk exports

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports [file dirname $out]

set_thread_count $::env(SYNTH_THREADS)

# slow corner, standard cells first so that they give the units
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# registers pair by name with the RTL for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated clock gates and lockup latches stay as written
set kept [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $kept] > 0} {
  set_dont_touch $kept
}

synthesize -stages $reports/stages
report_results > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage -flat > $reports/synth_cells.txt
write_register_record $reports/synth_registers.tsv
write_netlist $out

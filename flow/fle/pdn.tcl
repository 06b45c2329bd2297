add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M1 rails and M5, M6 straps for the strips and the west column; M7 straps over
# everything drop onto the slices' M6 pins; M8 and M9 carry power alone, on the
# 25 um half pitch of the bump grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
# wider cut pitches keep the V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the slices' M6 supply pins join the M7 straps above them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {fle_slice} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

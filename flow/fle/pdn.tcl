add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Paired M1 and M2 rails and M5 straps at 2.7 um for the strips and the west column, as
# in the slice, whose single rails and 5.4 um straps dropped 2.71% in its run R1; M6
# straps; M7 straps over everything drop onto the slices' M6 pins. M8 and M9 carry power
# alone. At 1.6 um on a 25 um pitch they dropped 8.42% in run T1 from the bumps, almost
# all of it spreading along the straps (0.4 ohm a square). With straps of 1.8 um (the
# rule allows 2) every 6 um on M8 and every 12.5 um on M9 the drop was 0.47% on VDD and
# 0.42% on VSS in run T2.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 4.45 -pitch 12.5 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# wider cut pitches keep the V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the slices' M6 supply pins join the M7 straps above them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {fle_slice} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

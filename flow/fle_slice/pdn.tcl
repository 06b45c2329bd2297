add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Paired M1 and M2 rails, M5 straps at half the M6 pitch, M6 straps as the supply pins.
# A rail alone is 70 ohm/um, and a rail end beside a macro halo hung up to 5.4 um past its
# last via, which put 19 mV under a clock buffer there. The M2 rail also gives each rail
# via the M2 end cap that the V1 corner spacing rule asks for.
define_pdn_grid -name core -voltage_domains CORE -pins {M6}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the macros' M4 rails join the M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

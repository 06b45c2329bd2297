source $::env(PLATFORM_DIR)/setRC.tcl

# the platform's clock wire is 51 ohm/um; trees are routed on M5 here
set_wire_rc -clock -layer M5

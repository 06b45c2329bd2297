source $::env(FLE_FLOW)/load_stage.tcl

# the physical netlist keeps fill and taps, with the supply connections that they alone have
write_verilog -include_pwr_gnd $::env(FLE_NETLIST_PHYSICAL)
write_verilog -remove_cells [find_physical_only_masters] $::env(FLE_NETLIST)

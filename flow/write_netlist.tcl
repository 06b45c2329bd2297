read_db $::env(FLE_DB)

# taps carry no logic
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(FLE_NETLIST)

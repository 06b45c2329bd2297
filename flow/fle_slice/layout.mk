include $(FLE_FLOW)/fle_slice/config.mk

# clock tree from the clk pin; its own repair waits for the constraints in POST_CTS_TCL
export PRE_CTS_TCL = $(FLE_FLOW)/fle_slice/cts_macros.tcl
export POST_CTS_TCL = $(FLE_FLOW)/fle_slice/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# most that a macro's clock may lead the registers that feed it, at the slow corner
export FLE_MACRO_LEAD = 45

# hold at both corners, with room for the difference to extracted wires
export HOLD_SLACK_MARGIN = 15

# most that a port register's clock may stray from the mean of all port registers, at the
# slow corner on estimated wires, inside sign-off's 50 ps
export FLE_PORT_BAND = 30

# most clock-pin slew at the slow corner on estimated wires that a buffer for stray port
# registers may leave on its own net and on the net that feeds it; slews at the typical
# corner run about 0.75 times those at the slow one, which keeps the kit's 60 ps there
export FLE_CLOCK_SLEW = 65

# the buffer that each macro's clock pin and each group of stray port registers gets
export FLE_CLOCK_BUFFER = BUFx4f_ASAP7_75t_R

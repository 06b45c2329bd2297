include $(FLE_FLOW)/fle/config.mk

# the routed slice's abstract, opened at its pins, and its own mean register arrival
export FLE_SLICE_LEF = $(FLE_BUILD)/fle/slice_lef/fle_slice_open.lef
export FLE_SLICE_LATENCY = $(FLE_BUILD)/fle/slice_latency/fle_slice

# own trunk and branches, then the tree builder under their taps; repair waits for the
# constraints in POST_CTS_TCL
export PRE_CTS_TCL = $(FLE_FLOW)/fle/cts_trunk.tcl
export POST_CTS_TCL = $(FLE_FLOW)/fle/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# hold at both corners, with room for the difference to extracted wires
export HOLD_SLACK_MARGIN = 15

# trunk and branch buffers, one a segment of half a slice pitch
export FLE_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export FLE_TRUNK_SEGMENT = 93

# lockup latches and the delay lines ahead of the taps
export FLE_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export FLE_DELAY_BUFFER = BUFx2_ASAP7_75t_L

# the most hold cells that one repair may add, in percent of the cells (the delay cells for
# hold, FLE_HOLD_CELLS, are named in flow/dont_use.mk)
export FLE_HOLD_BUFFER_PERCENT = 50

# most registers behind one clock gate; larger gates get copies
export FLE_GATE_FANOUT = 32

# slew kept in hand on the scan nets, in percent of the limit
export FLE_SHIFT_SLEW_MARGIN = 30

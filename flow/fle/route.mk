include $(FLE_FLOW)/fle/layout.mk

# global routing's share of tracks kept back
export PRE_GLOBAL_ROUTE_TCL = $(FLE_FLOW)/fle/fastroute.tcl

# design rules of scan shift on the routed wires
export POST_GLOBAL_ROUTE_TCL = $(FLE_FLOW)/fle/grt_shift.tcl

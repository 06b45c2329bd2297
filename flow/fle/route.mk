include $(FLE_FLOW)/fle/layout.mk

# global routing's share of tracks kept back
export PRE_GLOBAL_ROUTE_TCL = $(FLE_FLOW)/fle/fastroute.tcl

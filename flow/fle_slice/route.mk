include $(FLE_FLOW)/fle_slice/layout.mk

# global routing's share of tracks kept back, with less on M6 under the straps
export PRE_GLOBAL_ROUTE_TCL = $(FLE_FLOW)/fle_slice/fastroute.tcl

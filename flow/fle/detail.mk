include $(FLE_FLOW)/fle/route.mk

# Fill goes in after routing, so it takes no cell with metal of its own: the decap cells'
# M1 would meet the wires. The platform appends its other thresholds' cells unless overridden.
override export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# resistance of the power layers and the extracted wires at every corner
export PRE_FINAL_REPORT_TCL = $(FLE_FLOW)/fle/final_report.tcl

# The routed slice goes into the block's GDS with its SRAM cells, which the kit draws
# empty.
export ADDITIONAL_GDS = $(FLE_BUILD)/fle_slice/final/fle_slice.gds
export GDS_ALLOW_EMPTY = fakeram_.*

# the routed slice's abstract, opened at its pins, again after the repairs of global routing
export PRE_DETAIL_ROUTE_TCL = $(FLE_FLOW)/fle/slice_abstract.tcl

include $(FLE_FLOW)/fle_slice/route.mk

# Fill goes in after routing, so it takes no cell with metal of its own: the decap cells'
# M1 would meet the wires. The platform appends its other thresholds' cells unless overridden.
override export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

export DESIGN_NAME = fle_slice
export DESIGN_NICKNAME = fle_slice
export PLATFORM = asap7

# the netlist and constraints come from the synthesis stage of flow/flow.mk
export SYNTH_NETLIST_FILES = $(FLE_BUILD)/fle_slice/synth/fle_slice.v
export SDC_FILE = $(FLE_BUILD)/fle_slice/synth/fle_slice.sdc

# flops and clock buffers take the first threshold
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# outline from flow/floorplan.py
-include $(FLE_BUILD)/fle_slice/floorplan/geometry.mk
export FLE_GEOMETRY = $(FLE_BUILD)/fle_slice/floorplan/geometry.tcl

export MACRO_PLACEMENT_TCL = $(FLE_FLOW)/fle_slice/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLE_FLOW)/fle_slice/pdn.tcl
export IO_CONSTRAINTS = $(FLE_FLOW)/fle_slice/pins.tcl
export POST_FLOORPLAN_TCL = $(FLE_FLOW)/scan_swap.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLE_FLOW)/fle_slice/fifo_fence.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLE_FLOW)/fle_slice/scan_stitch.tcl
# the released pins, placed again where they were before the pin placer runs, which leaves them
# (pin_places.tcl, written by scripts/pin_places.py); pins.tcl's constraints place any other
export PRE_IO_PLACEMENT_TCL = $(FLE_FLOW)/fle_slice/pin_places.tcl
export PRE_DETAIL_PLACE_TCL = $(FLE_FLOW)/shift_repair.tcl
export LAYER_PARASITICS_FILE = $(FLE_FLOW)/setrc.tcl

# signals on M2 to M6, M6 straps are the supply pins
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

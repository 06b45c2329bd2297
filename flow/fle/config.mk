export DESIGN_NAME = fle
export DESIGN_NICKNAME = fle
export PLATFORM = asap7

# the netlist and constraints come from the synthesis stage of flow/flow.mk
export SYNTH_NETLIST_FILES = $(FLE_BUILD)/fle/synth/fle.v
export SDC_FILE = $(FLE_BUILD)/fle/synth/fle.sdc

# flops and clock buffers take the first threshold
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast

# The slice enters as a block, one timing view a corner. Its LEF is the routed slice's
# abstract opened at its pins (flow/fle/slice_lef.py), from the floorplan on: with the
# blocked abstract read first as well, the repairs put the slices back on it, and a
# timing ECO's detailed routing then found no way into their pins (run T2, 2,276 open
# nets).
FLE_SLICE_VIEWS = $(FLE_BUILD)/fle_slice/abstract
export ADDITIONAL_LEFS = $(FLE_BUILD)/fle/slice_lef/fle_slice_open.lef
export ADDITIONAL_LIBS = $(FLE_SLICE_VIEWS)/fle_slice_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FLE_SLICE_VIEWS)/fle_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FLE_SLICE_VIEWS)/fle_slice_fast.lib
export GDS_ALLOW_EMPTY = fle_slice

# outline from flow/floorplan.py
-include $(FLE_BUILD)/fle/floorplan/geometry.mk
export FLE_GEOMETRY = $(FLE_BUILD)/fle/floorplan/geometry.tcl

export MACRO_PLACEMENT_TCL = $(FLE_FLOW)/fle/macro_place.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLE_FLOW)/fle/pdn.tcl
export IO_CONSTRAINTS = $(FLE_FLOW)/fle/pins.tcl
export POST_FLOORPLAN_TCL = $(FLE_FLOW)/scan_swap.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLE_FLOW)/fle/reset_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLE_FLOW)/fle/scan_stitch.tcl
# the released pins, placed again where they were before the pin placer runs, which leaves them
# (pin_places.tcl, written by scripts/pin_places.py); pins.tcl's constraints place any other
export PRE_IO_PLACEMENT_TCL = $(FLE_FLOW)/fle/pin_places.tcl
export PRE_DETAIL_PLACE_TCL = $(FLE_FLOW)/shift_repair.tcl
export LAYER_PARASITICS_FILE = $(FLE_FLOW)/setrc.tcl

# signals up to M7, M8 and M9 carry power alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

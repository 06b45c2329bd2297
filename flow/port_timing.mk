# The flow's timer against sign-off on port paths, on release 1.2's final layouts (run X1).
# Each mode of each level is timed by the flow's timer at sign-off's 20 worst port endpoints
# of each check, on sign-off's extracted wires, with sign-off's port reference
# (flow/port_reference.tcl), and set beside sign-off's slack (scripts/port_timing.py).
# PORT_TIMING_REFERENCE=tool times them as the released stages do, and PORT_TIMING_WIRES=flow
# on the flow's own extraction, as the ECO stages see them.
PORT_TIMING_REFERENCE ?= signoff
PORT_TIMING_WIRES ?= signoff
PORT_TIMING ?= $(FLE_BUILD)/port_timing/$(PORT_TIMING_REFERENCE)_$(PORT_TIMING_WIRES)
PORT_TIMING_LIMIT ?= 3

# $(call port_timing_mode,level,mode,orfs,database,constraints)
define port_timing_mode
$(FLE_PYTHON) $(FLE_ROOT)/scripts/port_timing.py ends --timing $(FLE_BUILD)/signoff/$(1)/timing --mode $(2) \
  --out $(PORT_TIMING)/$(1)/$(2)_ends && \
$(call fle_run,$(3),port_timing.tcl,port_timing_$(2),FLE_DB=$(4) FLE_SDC=$(5) FLE_MODE=$(2) \
  FLE_SPEF_DIR=$(if $(filter signoff,$(PORT_TIMING_WIRES)),$(FLE_BUILD)/signoff/$(1)/parasitics) \
  FLE_PORT_ENDS=$(PORT_TIMING)/$(1)/$(2)_ends FLE_REPORT=$(PORT_TIMING)/$(1)/$(2).txt \
  FLE_PORT_REFERENCE=$(PORT_TIMING_REFERENCE)) > $(PORT_TIMING)/$(1)/$(2).log 2>&1 && \
$(FLE_PYTHON) $(FLE_ROOT)/scripts/port_timing.py compare --timing $(FLE_BUILD)/signoff/$(1)/timing --mode $(2) \
  --report $(PORT_TIMING)/$(1)/$(2).txt --table $(PORT_TIMING)/$(1)/$(2)_table.txt --label "$(1) $(2)" \
  --limit $(PORT_TIMING_LIMIT)
endef

.PHONY: port-timing
port-timing:
	@mkdir -p $(PORT_TIMING)/fle_slice_eco1 $(PORT_TIMING)/fle_eco1
	@status=0; \
	$(foreach mode,$(SLICE_ECO1_MODES),$(call port_timing_mode,fle_slice_eco1,$(mode),$(SLICE_ECO1_DETAIL),$(SLICE_ECO1)/final/fle_slice.odb,$(SLICE_SDC)) || status=1; ) \
	$(foreach mode,$(TOP_MODES),$(call port_timing_mode,fle_eco1,$(mode),$(TOP_ECO1_DETAIL) FLE_SLICE_VIEWS=$(SLICE_ECO1)/abstract,$(TOP_ECO1)/final/fle.odb,$(TOP_SDC)) || status=1; ) \
	exit $$status

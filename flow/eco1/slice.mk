# ECO 1 on the slice: the patched RTL synthesized as the frozen RTL was, then the changed
# fan-in cones copied into release 1.1's routed slice (flow/eco1/eco.tcl)
SLICE_ECO1 = $(FLE_BUILD)/fle_slice_eco1

$(eval $(call fle_stamp_rule,slice-eco1-synth,$(SLICE_SDC) $(FLE_ROOT)/tools/synth.tcl $(FLE_ROOT)/tools/flow.mk))

.PHONY: slice-eco1-synth
slice-eco1-synth: $(SLICE_ECO1)/synth/fle_slice.v

$(SLICE_ECO1)/synth/fle_slice.v: $(ECO1_SOURCE)/applied $(call fle_stamp,slice-eco1-synth)
	mkdir -p $(@D)
	cp $(SLICE_SDC) $(@D)/fle_slice.sdc
	$(call fle_synthesize,fle_slice,$@,$(@D)/fle_slice.sdc,$(@D),,$(ECO1_SLICE_RTL),$(FLE_MACRO_LIBS),$(FLE_MACRO_LEFS))

# $(call eco1_layout_timing,orfs,stage folder,database,constraints,modes): as fle_layout_timing, on
# extracted wires, for a stage folder that isn't named after its level
define eco1_layout_timing
$(foreach mode,$(5),$(call fle_run,$(1),report_layout.tcl,timing_$(mode),FLE_DB=$(2)/$(3) \
  FLE_SDC=$(4) FLE_MODE=$(mode) FLE_PARASITICS=extraction FLE_REPORT=$(2)/timing_$(mode)) && \
  $(FLE_PYTHON) $(FLE_FLOW)/paths.py $(2)/timing_$(mode).setup > $(2)/timing_$(mode).paths &&) \
cat $(foreach mode,$(5),$(2)/timing_$(mode).summary)
endef

SLICE_ECO1_DETAIL = $(SLICE_DETAIL) WORK_HOME=$(SLICE_ECO1)/orfs
SLICE_ECO1_RESULTS = $(SLICE_ECO1)/orfs/results/asap7/fle_slice/base
SLICE_ECO1_LOGS = $(SLICE_ECO1)/orfs/logs/asap7/fle_slice/base
SLICE_ECO1_MODES = func shift capture mbist
SLICE_ECO1_HOLD_MARGIN = $(FLE_SLICE_ECO_HOLD_MARGIN)
# setup slack kept in hand, where the flow's timer read release 1.1's slice 10 ps under sign-off
SLICE_ECO1_SETUP_MARGIN = 25

# setup slack in capture that the fold's paths get from the CRC's change of flavour (vt_swap.tcl)
SLICE_ECO1_VT_MARGIN = 30

# the new register takes the clock leaf of the reset synchronizer's last stage, beside it
SLICE_ECO1_CLOCK_LIKE = u_reset_sync.stage[1]$$_DFF_PN0_
SLICE_ECO1_STAGE = $(call fle_run,$(SLICE_ECO1_DETAIL),../tools/eco_change.tcl,$(1),FLE_DB=$(SLICE)/final/fle_slice.odb \
  FLE_SDC=$(SLICE_SDC) FLE_ECO_DB=$(2) FLE_ECO_EDITS=$(SLICE_ECO1)/edits/edits.tcl \
  FLE_ECO_ROUTED_EDITS=$(FLE_FLOW)/eco1/vt_swap.tcl FLE_ECO1_VT_SCENE=capture_slow FLE_ECO1_VT_MARGIN=$(SLICE_ECO1_VT_MARGIN) FLE_ECO_MODES='$(SLICE_ECO1_MODES)' \
  FLE_ECO_HOLD_MARGIN=$(SLICE_ECO1_HOLD_MARGIN) FLE_ECO_SETUP_MARGIN=$(SLICE_ECO1_SETUP_MARGIN) $(3))

$(eval $(call fle_stamp_rule,slice-eco1-edits,$(FLE_FLOW)/eco1/cones.py))
$(eval $(call fle_stamp_rule,slice-eco1,$(SLICE_LAYOUT_HOOKS) $(FLE_FLOW)/fle_slice/route.mk $(FLE_FLOW)/fle_slice/detail.mk \
  $(FLE_ROOT)/tools/eco_change.tcl $(FLE_FLOW)/load_stage.tcl $(FLE_FLOW)/eco1/slice.mk \
  $(FLE_FLOW)/eco1/vt_swap.tcl))

.PHONY: slice-eco1-edits slice-eco1-grt slice-eco1 slice-eco1-final
slice-eco1-edits: $(SLICE_ECO1)/edits/edits.tcl
slice-eco1-grt: $(SLICE_ECO1)/grt/fle_slice.odb
slice-eco1: $(SLICE_ECO1)/eco/fle_slice.odb
slice-eco1-final: $(SLICE_ECO1)/final/fle_slice.gds

# the changed cones of the patched netlist as edits of release 1.1's routed slice
$(SLICE_ECO1)/edits/edits.tcl: $(SLICE_ECO1)/synth/fle_slice.v $(SLICE)/final/fle_slice.gds $(call fle_stamp,slice-eco1-edits)
	mkdir -p $(@D)
	$(FLE_PYTHON) $(FLE_FLOW)/eco1/cones.py --new $< --routed $(SLICE)/final/fle_slice.v \
	  $(foreach lef,$(filter-out %tech_1x_201209.lef,$(FLE_SYNTH_LEFS)) $(FLE_MACRO_LEFS),--lef $(lef)) \
	  --clock-like '$(SLICE_ECO1_CLOCK_LIKE)' --skip 'g_chain*' --tcl $@ --report $(@D)/cones.txt
	cat $(@D)/cones.txt

# the edits placed and globally routed, judged before detailed routing
$(SLICE_ECO1)/grt/fle_slice.odb: $(SLICE_ECO1)/edits/edits.tcl $(call fle_stamp,slice-eco1)
	mkdir -p $(@D)
	$(call SLICE_ECO1_STAGE,5_eco1_grt,$@,FLE_ECO_STOP=grt) || (rm -f $@; exit 1)
	grep "^eco " $(SLICE_ECO1_LOGS)/5_eco1_grt.log > $(@D)/eco.txt
	cp $(SLICE)/final/fle_slice.sdc $(@D)/fle_slice.sdc
	$(call fle_run,$(SLICE_ECO1_DETAIL),write_def.tcl,5_eco1_grt_def,FLE_DB=$@ FLE_DEF=$(@D)/fle_slice.def)
	$(call fle_picture,$(@D)/fle_slice.def,$(@D)/layout.png,$(FLE_MACRO_LEFS),0.25)

# the edits routed, then timing and hold repaired in every mode at both corners, and fill
$(SLICE_ECO1)/eco/fle_slice.odb: $(SLICE_ECO1)/edits/edits.tcl $(call fle_stamp,slice-eco1)
	mkdir -p $(@D)
	$(call SLICE_ECO1_STAGE,5_eco1,$@,) || (rm -f $@; exit 1)
	grep "^eco " $(SLICE_ECO1_LOGS)/5_eco1.log > $(@D)/eco.txt
	cp $(SLICE)/final/fle_slice.sdc $(@D)/fle_slice.sdc
	$(call fle_run,$(SLICE_ECO1_DETAIL),write_def.tcl,5_eco1_def,FLE_DB=$@ FLE_DEF=$(@D)/fle_slice.def)
	$(call eco1_layout_timing,$(SLICE_ECO1_DETAIL),$(@D),fle_slice.odb,$(SLICE_SDC),$(SLICE_MODES))

# final database, DEF, netlist and GDS
$(SLICE_ECO1)/final/fle_slice.gds: $(SLICE_ECO1)/eco/fle_slice.odb
	mkdir -p $(@D) $(SLICE_ECO1_RESULTS)
	cp $< $(SLICE_ECO1_RESULTS)/5_route.odb
	cp $(<D)/fle_slice.sdc $(SLICE_ECO1_RESULTS)/5_route.sdc
	$(SLICE_ECO1_DETAIL) do-finish do-gds
	cp $(SLICE_ECO1_RESULTS)/6_final.odb $(@D)/fle_slice.odb
	cp $(SLICE_ECO1_RESULTS)/6_final.def $(@D)/fle_slice.def
	cp $(SLICE_ECO1_RESULTS)/6_final.v $(@D)/fle_slice.v
	cp $(SLICE_ECO1_RESULTS)/6_final.sdc $(@D)/fle_slice.sdc
	cp $(SLICE)/final/scan_chains.txt $(@D)/scan_chains.txt
	$(call eco1_layout_timing,$(SLICE_ECO1_DETAIL),$(@D),fle_slice.odb,$(SLICE_SDC),$(SLICE_MODES))
	$(call fle_run,$(SLICE_ECO1_DETAIL),check_stage.tcl,6_check,FLE_STAGE=final FLE_DB=$(@D)/fle_slice.odb \
	  FLE_SDC=$(SLICE_SDC) FLE_REPORT=$(@D)/checks.txt)
	$(call fle_run,$(SLICE_ECO1_DETAIL),check_layout.tcl,6_layout,FLE_STAGE=final FLE_DB=$(@D)/fle_slice.odb \
	  FLE_REPORT=$(@D)/layout.txt)
	$(call fle_picture,$(@D)/fle_slice.def,$(@D)/layout.png,$(FLE_MACRO_LEFS),0.25)
	cp $(SLICE_ECO1_RESULTS)/6_final.gds $@

# the changed slice as a block of the top: its LEF and one timing view a corner, each corner
# in a session of its own, as for release 1.1
SLICE_ECO1_VIEWS = $(SLICE_ECO1)/abstract/fle_slice_slow.lef \
                   $(foreach corner,slow typical fast,$(SLICE_ECO1)/abstract/fle_slice_$(corner).lib)

.PHONY: slice-eco1-abstract
slice-eco1-abstract: $(SLICE_ECO1_VIEWS)

$(SLICE_ECO1)/abstract/fle_slice_%.lib: $(SLICE_ECO1)/final/fle_slice.gds $(call fle_stamp,slice-abstract)
	mkdir -p $(@D)
	$(call fle_run,$(SLICE_ECO1_DETAIL),abstract.tcl,abstract_$*,FLE_CORNER=$* FLE_DB=$(SLICE_ECO1)/final/fle_slice.odb \
	  FLE_SDC=$(SLICE_SDC) FLE_VIEW=$(@D)/fle_slice_$* FLE_PARASITICS=extraction)

$(SLICE_ECO1)/abstract/fle_slice_slow.lef: $(SLICE_ECO1)/abstract/fle_slice_slow.lib

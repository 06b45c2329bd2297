FLE_ROOT ?= $(CURDIR)
FLE_BUILD ?= $(FLE_ROOT)/build
FLE_FLOW = $(FLE_ROOT)/flow
FLE_CORES ?= 8
FLE_PYTHON ?= python3

# The flow's timer takes the port budgets' reference register as it reads it (tool), as the
# released levels were built. FLE_PORT_REFERENCE = signoff gives its report and ECO stages
# sign-off's reference instead (flow/port_reference.tcl, run X1).
FLE_PORT_REFERENCE ?= tool
export FLE_PORT_REFERENCE

include $(FLE_ROOT)/tools/flow.mk
include $(FLE_ROOT)/tools/layout.mk

include $(FLE_FLOW)/dont_use.mk
include $(FLE_FLOW)/fle_slice/hold.mk

# the slice reads its own modules and the shared wrappers; the top reads all
FLE_RTL = $(FLE_ROOT)/rtl/fle_pkg.sv $(filter-out %/fle_pkg.sv,$(sort $(wildcard $(FLE_ROOT)/rtl/*.sv)))
SLICE_RTL = $(FLE_ROOT)/rtl/fle_pkg.sv \
            $(sort $(wildcard $(foreach name,fle_slice* fle_sram_* fle_clock_gate fle_lockup fle_reset_sync fle_sync,$(FLE_ROOT)/rtl/$(name).sv)))
FLE_MACRO_LIBS = $(FLE_ASAP7)/lib/NLDM/fakeram_256x128.lib $(FLE_ASAP7)/lib/NLDM/fakeram_256x64.lib
FLE_MACRO_LEFS = $(FLE_ASAP7)/lef/fakeram_256x128.lef $(FLE_ASAP7)/lef/fakeram_256x64.lef
FLE_TAP_CELL = TAPCELL_ASAP7_75t_L

fle_sdc = $(FLE_ROOT)/constraints/$(1).sdc

# $(call fle_run,orfs,script,log,variables): a script of ours in the flow's environment
fle_run = $(1) run RUN_SCRIPT=$(FLE_FLOW)/$(2) RUN_LOG_NAME_STEM=$(3) $(4)

# $(call fle_timing,orfs,stage folder,constraints,modes): slack by mode, worst paths with their depth
define fle_timing
$(foreach mode,$(4),$(call fle_run,$(1),report_timing.tcl,timing_$(mode),FLE_DB=$(2)/$(notdir $(2:/place=)).odb \
  FLE_SDC=$(3) FLE_MODE=$(mode) FLE_REPORT=$(2)/timing_$(mode)) && \
  $(FLE_PYTHON) $(FLE_FLOW)/paths.py $(2)/timing_$(mode).setup > $(2)/timing_$(mode).paths && \
  $(FLE_PYTHON) $(FLE_FLOW)/paths.py $(2)/timing_$(mode).internal > $(2)/timing_$(mode).internal_paths &&) \
cat $(foreach mode,$(4),$(2)/timing_$(mode).summary)
endef

# $(call fle_layout_timing,orfs,stage folder,constraints,modes,parasitics): as fle_timing, behind the
# clock tree, at both corners, with skew and insertion delay
define fle_layout_timing
$(foreach mode,$(4),$(call fle_run,$(1),report_layout.tcl,timing_$(mode),FLE_DB=$(2)/$(notdir $(patsubst %/,%,$(dir $(2)))).odb \
  FLE_SDC=$(3) FLE_MODE=$(mode) FLE_PARASITICS=$(5) FLE_REPORT=$(2)/timing_$(mode)) && \
  $(FLE_PYTHON) $(FLE_FLOW)/paths.py $(2)/timing_$(mode).setup > $(2)/timing_$(mode).paths &&) \
cat $(foreach mode,$(4),$(2)/timing_$(mode).summary)
endef

# $(call fle_picture,def,image,lefs,microns a pixel)
fle_picture = QT_QPA_PLATFORM=offscreen TECH_LEF=$(FLE_ASAP7)/lef/asap7_tech_1x_201209.lef \
  SC_LEF='$(filter-out %tech_1x_201209.lef,$(FLE_SYNTH_LEFS))' ADDITIONAL_LEFS='$(3)' \
  FLE_DEF=$(1) FLE_IMAGE=$(2) FLE_RESOLUTION=$(4) openroad -exit -no_splash $(FLE_FLOW)/picture.tcl

# $(call fle_plan_picture,def,image,lefs,width in pixels,slice def): cells and macros without the grid
# or the routing, and in the top each slice's macros from the slice's own DEF
fle_plan_picture = QT_QPA_PLATFORM=offscreen TECH_LEF=$(FLE_ASAP7)/lef/asap7_tech_1x_201209.lef \
  SC_LEF='$(filter-out %tech_1x_201209.lef,$(FLE_SYNTH_LEFS))' ADDITIONAL_LEFS='$(3)' \
  FLE_DEF=$(1) FLE_IMAGE=$(2) FLE_WIDTH=$(4) FLE_SLICE_DEF=$(5) openroad -exit -no_splash $(FLE_FLOW)/plan_picture.tcl

SLICE = $(FLE_BUILD)/fle_slice
SLICE_SDC = $(call fle_sdc,fle_slice)
SLICE_ORFS = $(FLE_ORFS) DESIGN_CONFIG=$(FLE_FLOW)/fle_slice/config.mk WORK_HOME=$(SLICE)/orfs \
             FLE_BUILD=$(FLE_BUILD) FLE_FLOW=$(FLE_FLOW) NUM_CORES=$(FLE_CORES) \
             DONT_USE_CELLS='$(FLE_DONT_USE)' FLE_HOLD_CELLS='$(FLE_HOLD_CELLS)'
SLICE_RESULTS = $(SLICE)/orfs/results/asap7/fle_slice/base
SLICE_HOOKS = $(FLE_FLOW)/fle_slice/config.mk $(FLE_FLOW)/dont_use.mk $(FLE_FLOW)/setrc.tcl $(FLE_FLOW)/load_stage.tcl $(FLE_FLOW)/check_stage.tcl
SLICE_FLOORPLAN_HOOKS = $(SLICE_HOOKS) $(FLE_FLOW)/floorplan.py $(FLE_FLOW)/scan_swap.tcl \
                        $(FLE_FLOW)/fle_slice/macro_place.tcl $(FLE_FLOW)/fle_slice/pdn.tcl \
                        $(FLE_FLOW)/fle_slice/pins.tcl
SLICE_LAYOUT = $(SLICE_ORFS) DESIGN_CONFIG=$(FLE_FLOW)/fle_slice/layout.mk FLE_SDC=$(SLICE_SDC) \
               CTS_ARGS='$(FLE_SLICE_CTS_ARGS)' FLE_SCAN_LEAVES=$(FLE_SLICE_SCAN_LEAVES) \
               FLE_HOLD_DELAY_CELLS=$(FLE_SLICE_HOLD_DELAY_CELLS) FLE_LEAF_SHARE=$(FLE_SLICE_LEAF_SHARE) \
               FLE_LEAF_SHARE_REACH=$(FLE_SLICE_LEAF_SHARE_REACH) FLE_LEAF_SHARE_GAIN=$(FLE_SLICE_LEAF_SHARE_GAIN) \
               FLE_LEAF_SHARE_SETUP=$(FLE_SLICE_LEAF_SHARE_SETUP)
SLICE_ROUTE = $(SLICE_ORFS) DESIGN_CONFIG=$(FLE_FLOW)/fle_slice/route.mk FLE_SDC=$(SLICE_SDC)
SLICE_DETAIL = $(SLICE_ORFS) DESIGN_CONFIG=$(FLE_FLOW)/fle_slice/detail.mk FLE_SDC=$(SLICE_SDC)
SLICE_MODES = func shift capture mbist
SLICE_LAYOUT_HOOKS = $(FLE_FLOW)/fle_slice/layout.mk $(FLE_FLOW)/dont_use.mk $(FLE_FLOW)/report_layout.tcl $(FLE_FLOW)/check_layout.tcl \
                     $(FLE_FLOW)/write_def.tcl $(FLE_FLOW)/paths.py
SLICE_CTS_HOOKS = $(SLICE_LAYOUT_HOOKS) $(FLE_FLOW)/fle_slice/cts_macros.tcl $(FLE_FLOW)/fle_slice/cts_repair.tcl \
                  $(FLE_FLOW)/fle_slice/scan_leaves.tcl $(FLE_FLOW)/fle_slice/leaf_share.tcl $(FLE_FLOW)/fle_slice/hold.mk \
                  $(FLE_ROOT)/tools/layout.mk
SLICE_PLACE_HOOKS = $(SLICE_HOOKS) $(FLE_FLOW)/fle_slice/fifo_fence.tcl $(FLE_FLOW)/fle_slice/scan_stitch.tcl \
                    $(FLE_FLOW)/fle_slice/pin_places.tcl \
                    $(FLE_FLOW)/shift_repair.tcl $(FLE_FLOW)/report_timing.tcl $(FLE_FLOW)/paths.py \
                    $(FLE_FLOW)/write_netlist.tcl $(FLE_FLOW)/picture.tcl

TOP = $(FLE_BUILD)/fle
TOP_SDC = $(call fle_sdc,fle)
TOP_ORFS = $(FLE_ORFS) DESIGN_CONFIG=$(FLE_FLOW)/fle/config.mk WORK_HOME=$(TOP)/orfs \
           FLE_BUILD=$(FLE_BUILD) FLE_FLOW=$(FLE_FLOW) NUM_CORES=$(FLE_CORES) \
           DONT_USE_CELLS='$(FLE_DONT_USE)' FLE_HOLD_CELLS='$(FLE_HOLD_CELLS)' PRE_GLOBAL_PLACE_TCL=$(FLE_TOP_PLACE_TCL)
TOP_RESULTS = $(TOP)/orfs/results/asap7/fle/base
TOP_HOOKS = $(FLE_FLOW)/fle/config.mk $(FLE_FLOW)/dont_use.mk $(FLE_FLOW)/setrc.tcl $(FLE_FLOW)/load_stage.tcl $(FLE_FLOW)/check_stage.tcl
TOP_FLOORPLAN_HOOKS = $(TOP_HOOKS) $(FLE_FLOW)/floorplan.py $(FLE_FLOW)/scan_swap.tcl \
                      $(FLE_FLOW)/fle/macro_place.tcl $(FLE_FLOW)/fle/pdn.tcl $(FLE_FLOW)/fle/pins.tcl
TOP_PLACE_HOOKS = $(TOP_HOOKS) $(FLE_FLOW)/fle/reset_place.tcl $(FLE_FLOW)/fle/scan_stitch.tcl $(FLE_FLOW)/fle/west_column.tcl \
                  $(FLE_FLOW)/fle/pin_places.tcl \
                  $(FLE_FLOW)/shift_repair.tcl \
                  $(FLE_TOP_PLACE_TCL) $(FLE_FLOW)/report_timing.tcl $(FLE_FLOW)/paths.py $(FLE_FLOW)/write_netlist.tcl $(FLE_FLOW)/picture.tcl
SLICE_VIEWS = $(SLICE)/abstract/fle_slice_slow.lef \
              $(foreach corner,slow typical fast,$(SLICE)/abstract/fle_slice_$(corner).lib)
SLICE_PLACED_VIEWS = $(SLICE)/abstract_place/fle_slice_slow.lef \
                     $(foreach corner,slow typical fast,$(SLICE)/abstract_place/fle_slice_$(corner).lib)

# A stage reruns when the content of its inputs changes, not their dates, so that a fresh
# checkout over a kept build folder redoes only what changed. Each stamp is rewritten only
# when the checksums of its files differ.
FLE_STAMPS = $(FLE_BUILD)/stamps
fle_stamp = $(FLE_STAMPS)/$(1).sha

define fle_stamp_rule
$(FLE_STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

$(eval $(call fle_stamp_rule,slice-synth,$(SLICE_RTL) $(SLICE_SDC) $(FLE_ROOT)/tools/synth.tcl $(FLE_ROOT)/tools/flow.mk))
$(eval $(call fle_stamp_rule,slice-floorplan,$(SLICE_FLOORPLAN_HOOKS)))
$(eval $(call fle_stamp_rule,slice-place,$(SLICE_PLACE_HOOKS)))
$(eval $(call fle_stamp_rule,slice-abstract,$(FLE_FLOW)/abstract.tcl))
$(eval $(call fle_stamp_rule,slice-cts,$(SLICE_CTS_HOOKS)))
$(eval $(call fle_stamp_rule,slice-grt,$(SLICE_LAYOUT_HOOKS) $(FLE_FLOW)/fle_slice/route.mk $(FLE_FLOW)/fle_slice/fastroute.tcl))
$(eval $(call fle_stamp_rule,slice-route,$(SLICE_LAYOUT_HOOKS) $(FLE_FLOW)/fle_slice/route.mk $(FLE_FLOW)/fle_slice/fastroute.tcl \
  $(FLE_FLOW)/fle_slice/detail.mk))
$(eval $(call fle_stamp_rule,slice-eco,$(SLICE_LAYOUT_HOOKS) $(FLE_FLOW)/fle_slice/route.mk $(FLE_FLOW)/fle_slice/fastroute.tcl \
  $(FLE_FLOW)/fle_slice/detail.mk $(FLE_ROOT)/tools/eco.tcl $(FLE_FLOW)/load_stage.tcl))
$(eval $(call fle_stamp_rule,slice-final,$(SLICE_LAYOUT_HOOKS) $(FLE_FLOW)/fle_slice/route.mk $(FLE_FLOW)/fle_slice/fastroute.tcl \
  $(FLE_FLOW)/fle_slice/detail.mk))
$(eval $(call fle_stamp_rule,top-synth,$(FLE_RTL) $(TOP_SDC) $(FLE_ROOT)/tools/synth.tcl $(FLE_ROOT)/tools/flow.mk))
$(eval $(call fle_stamp_rule,top-floorplan,$(TOP_FLOORPLAN_HOOKS)))
$(eval $(call fle_stamp_rule,top-place,$(TOP_PLACE_HOOKS)))

.PHONY: slice-synth slice-floorplan slice-place slice-abstract slice-abstract-place top-synth top-floorplan top-place slice-ci \
        slice-cts slice-grt slice-route slice-eco slice-final

slice-synth: $(SLICE)/synth/fle_slice.v
slice-floorplan: $(SLICE)/floorplan/fle_slice.odb
slice-place: $(SLICE)/place/fle_slice.odb
slice-cts: $(SLICE)/cts/fle_slice.odb
slice-grt: $(SLICE)/grt/fle_slice.odb
slice-route: $(SLICE)/route/fle_slice.odb
slice-eco: $(SLICE)/eco/fle_slice.odb
slice-final: $(SLICE)/final/fle_slice.gds
slice-abstract: $(SLICE_VIEWS)
slice-abstract-place: $(SLICE_PLACED_VIEWS)
slice-ci: $(SLICE)/equivalence/pass
top-synth: $(TOP)/synth/fle.v
top-floorplan: $(TOP)/floorplan/fle.odb
top-place: $(TOP)/place/fle.odb

# slice

$(SLICE)/synth/fle_slice.v: $(call fle_stamp,slice-synth)
	mkdir -p $(@D)
	cp $(SLICE_SDC) $(@D)/fle_slice.sdc
	$(call fle_synthesize,fle_slice,$@,$(@D)/fle_slice.sdc,$(@D),,$(SLICE_RTL),$(FLE_MACRO_LIBS),$(FLE_MACRO_LEFS))

# outline from the netlist, then the stock floorplan steps with the hooks
$(SLICE)/floorplan/fle_slice.odb: $(SLICE)/synth/fle_slice.v $(call fle_stamp,slice-floorplan)
	mkdir -p $(@D) $(SLICE_RESULTS)
	$(FLE_PYTHON) $(FLE_FLOW)/floorplan.py slice --netlist $< --out $(@D) \
	  $(foreach lef,$(FLE_SYNTH_LEFS) $(FLE_MACRO_LEFS),--lef $(lef)) --tap-cell $(FLE_TAP_CELL)
	cp $< $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE)/synth/fle_slice.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_ORFS) do-1_synth do-floorplan
	cp $(SLICE_RESULTS)/2_floorplan.odb $@
	cp $(SLICE_RESULTS)/2_floorplan.sdc $(@D)/fle_slice.sdc
	$(call fle_run,$(SLICE_ORFS),write_def.tcl,2_def,FLE_DB=$@ FLE_DEF=$(@D)/fle_slice.def)
	$(call fle_run,$(SLICE_ORFS),check_stage.tcl,2_check,FLE_STAGE=floorplan FLE_DB=$@ \
	  FLE_SDC=$(SLICE_SDC) FLE_REPORT=$(@D)/checks.txt) || (rm -f $@; exit 1)

# the stock placement from the saved floorplan; chains are stitched after the first global placement
$(SLICE)/place/fle_slice.odb: $(SLICE)/floorplan/fle_slice.odb $(call fle_stamp,slice-place)
	mkdir -p $(@D) $(SLICE_RESULTS)
	cp $< $(SLICE_RESULTS)/2_floorplan.odb
	cp $(<D)/fle_slice.sdc $(SLICE_RESULTS)/2_floorplan.sdc
	$(SLICE_ORFS) FLE_CHAINS=$(@D)/scan_chains.txt FLE_SDC=$(SLICE_SDC) do-place
	cp $(SLICE_RESULTS)/3_place.odb $@
	cp $(SLICE_RESULTS)/3_place.sdc $(@D)/fle_slice.sdc
	$(call fle_run,$(SLICE_ORFS),write_def.tcl,3_def,FLE_DB=$@ FLE_DEF=$(@D)/fle_slice.def)
	$(call fle_run,$(SLICE_ORFS),write_netlist.tcl,3_netlist,FLE_DB=$@ FLE_NETLIST=$(@D)/fle_slice.v)
	$(call fle_picture,$(@D)/fle_slice.def,$(@D)/layout.png,$(FLE_MACRO_LEFS),0.25)
	$(call fle_timing,$(SLICE_ORFS),$(@D),$(SLICE_SDC),func shift capture mbist)
	$(call fle_run,$(SLICE_ORFS),check_stage.tcl,3_check,FLE_STAGE=place FLE_DB=$@ \
	  FLE_SDC=$(SLICE_SDC) FLE_REPORT=$(@D)/checks.txt) || (rm -f $@; exit 1)

# clock tree from the placed stage, then timing repair under the constraints read again
$(SLICE)/cts/fle_slice.odb: $(SLICE)/place/fle_slice.odb $(call fle_stamp,slice-cts)
	mkdir -p $(@D) $(SLICE_RESULTS)
	cp $< $(SLICE_RESULTS)/3_place.odb
	cp $(<D)/fle_slice.sdc $(SLICE_RESULTS)/3_place.sdc
	$(SLICE_LAYOUT) FLE_CHAINS_IN=$(<D)/scan_chains.txt FLE_CHAINS=$(@D)/scan_chains.txt do-cts
	cp $(SLICE_RESULTS)/4_cts.odb $@
	cp $(SLICE_RESULTS)/4_cts.sdc $(@D)/fle_slice.sdc
	grep -h "^macro \|after the tree" $(SLICE)/orfs/logs/asap7/fle_slice/base/4_1_cts.log > $(@D)/macro_clocks.txt
	$(call fle_run,$(SLICE_LAYOUT),write_def.tcl,4_def,FLE_DB=$@ FLE_DEF=$(@D)/fle_slice.def)
	$(call fle_layout_timing,$(SLICE_LAYOUT),$(@D),$(SLICE_SDC),$(SLICE_MODES),placement)
	$(call fle_run,$(SLICE_LAYOUT),check_stage.tcl,4_check,FLE_STAGE=cts FLE_DB=$@ \
	  FLE_SDC=$(SLICE_SDC) FLE_REPORT=$(@D)/checks.txt) || (rm -f $@; exit 1)
	$(call fle_run,$(SLICE_LAYOUT),check_layout.tcl,4_layout,FLE_STAGE=cts FLE_DB=$@ \
	  FLE_REPORT=$(@D)/layout.txt) || (rm -f $@; exit 1)

# Global routing with the flow's repairs. It stops on overflow, except on edges over their
# adjusted capacity that the router reports as having free tracks, and its timing is read
# here before the detailed router starts.
$(SLICE)/grt/fle_slice.odb: $(SLICE)/cts/fle_slice.odb $(call fle_stamp,slice-grt)
	mkdir -p $(@D) $(SLICE_RESULTS)
	cp $< $(SLICE_RESULTS)/4_cts.odb
	cp $(<D)/fle_slice.sdc $(SLICE_RESULTS)/4_cts.sdc
	rm -f $(SLICE)/orfs/reports/asap7/fle_slice/base/congestion*.rpt
	$(SLICE_ROUTE) do-grt
	cp $(SLICE_RESULTS)/5_1_grt.odb $@
	cp $(SLICE_RESULTS)/5_1_grt.sdc $(@D)/fle_slice.sdc
	cp $(SLICE)/orfs/reports/asap7/fle_slice/base/congestion_post_recover_power.rpt $(@D)/congestion.rpt 2>/dev/null || \
	  : > $(@D)/congestion.rpt
	$(call fle_overflow,$(SLICE)/orfs/logs/asap7/fle_slice/base/5_1_grt.log,$(@D)) || (rm -f $@; exit 1)
	$(call fle_layout_timing,$(SLICE_ROUTE),$(@D),$(SLICE_SDC),$(SLICE_MODES),global_routing)
	$(call fle_run,$(SLICE_ROUTE),check_layout.tcl,5_layout,FLE_STAGE=grt FLE_DB=$@ \
	  FLE_REPORT=$(@D)/layout.txt) || (rm -f $@; exit 1)

# detailed routing and fill in every row
$(SLICE)/route/fle_slice.odb: $(SLICE)/grt/fle_slice.odb $(call fle_stamp,slice-route)
	mkdir -p $(@D) $(SLICE_RESULTS)
	cp $< $(SLICE_RESULTS)/5_1_grt.odb
	cp $(<D)/fle_slice.sdc $(SLICE_RESULTS)/5_1_grt.sdc
	$(SLICE_DETAIL) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(SLICE_RESULTS)/5_route.odb $@
	cp $(SLICE_RESULTS)/5_route.sdc $(@D)/fle_slice.sdc
	grep "Number of violations" $(SLICE)/orfs/logs/asap7/fle_slice/base/5_2_route.log | tail -1 > $(@D)/router_violations.txt
	cp $(SLICE)/orfs/reports/asap7/fle_slice/base/5_route_drc.rpt $(@D)/route_drc.rpt
	$(call fle_run,$(SLICE_DETAIL),write_def.tcl,5_def,FLE_DB=$@ FLE_DEF=$(@D)/fle_slice.def)
	$(call fle_layout_timing,$(SLICE_DETAIL),$(@D),$(SLICE_SDC),$(SLICE_MODES),extraction)
	$(call fle_run,$(SLICE_DETAIL),check_layout.tcl,5_layout,FLE_STAGE=route FLE_DB=$@ \
	  FLE_REPORT=$(@D)/layout.txt) || (rm -f $@; exit 1)

# timing ECO on the routed wires (tools/eco.tcl), with a hold margin for the top's flat
# timing, which read hold inside a block 4 to 6 ps worse than the block alone
FLE_SLICE_ECO_HOLD_MARGIN = 6
$(SLICE)/eco/fle_slice.odb: $(SLICE)/route/fle_slice.odb $(call fle_stamp,slice-eco)
	mkdir -p $(@D)
	$(call fle_run,$(SLICE_DETAIL),../tools/eco.tcl,5_eco,FLE_DB=$< FLE_SDC=$(SLICE_SDC) FLE_ECO_DB=$@ \
	  FLE_ECO_HOLD_MARGIN=$(FLE_SLICE_ECO_HOLD_MARGIN)) || (rm -f $@; exit 1)
	grep "^eco " $(SLICE)/orfs/logs/asap7/fle_slice/base/5_eco.log > $(@D)/eco.txt
	cp $(<D)/fle_slice.sdc $(@D)/fle_slice.sdc
	$(call fle_run,$(SLICE_DETAIL),write_def.tcl,5_def,FLE_DB=$@ FLE_DEF=$(@D)/fle_slice.def)
	$(call fle_layout_timing,$(SLICE_DETAIL),$(@D),$(SLICE_SDC),$(SLICE_MODES),extraction)
	$(call fle_run,$(SLICE_DETAIL),check_layout.tcl,5_layout,FLE_STAGE=route FLE_DB=$@ \
	  FLE_REPORT=$(@D)/layout.txt) || (rm -f $@; exit 1)

# final database, DEF, netlist and GDS; the GDS keeps pin shapes on the kit's pin datatype
$(SLICE)/final/fle_slice.gds: $(SLICE)/eco/fle_slice.odb $(call fle_stamp,slice-final)
	mkdir -p $(@D) $(SLICE_RESULTS)
	cp $< $(SLICE_RESULTS)/5_route.odb
	cp $(<D)/fle_slice.sdc $(SLICE_RESULTS)/5_route.sdc
	$(SLICE_DETAIL) do-finish do-gds
	cp $(SLICE_RESULTS)/6_final.odb $(@D)/fle_slice.odb
	cp $(SLICE_RESULTS)/6_final.def $(@D)/fle_slice.def
	cp $(SLICE_RESULTS)/6_final.v $(@D)/fle_slice.v
	cp $(SLICE_RESULTS)/6_final.sdc $(@D)/fle_slice.sdc
	cp $(SLICE)/cts/scan_chains.txt $(@D)/scan_chains.txt
	$(call fle_layout_timing,$(SLICE_DETAIL),$(@D),$(SLICE_SDC),$(SLICE_MODES),extraction)
	$(call fle_run,$(SLICE_DETAIL),check_stage.tcl,6_check,FLE_STAGE=final FLE_DB=$(@D)/fle_slice.odb \
	  FLE_SDC=$(SLICE_SDC) FLE_REPORT=$(@D)/checks.txt)
	$(call fle_run,$(SLICE_DETAIL),check_layout.tcl,6_layout,FLE_STAGE=final FLE_DB=$(@D)/fle_slice.odb \
	  FLE_REPORT=$(@D)/layout.txt)
	$(call fle_picture,$(@D)/fle_slice.def,$(@D)/layout.png,$(FLE_MACRO_LEFS),0.25)
	cp $(SLICE_RESULTS)/6_final.gds $@

# the placed netlist, chains stitched, proved equal to the RTL
$(SLICE)/equivalence/pass: $(SLICE)/place/fle_slice.odb
	$(call fle_equivalence,fle_slice,$(SLICE)/place/fle_slice.v,$(@D),$(SLICE_RTL),$(SLICE)/synth/stages,scan_out,clk)
	touch $@

# The slice as a block of the top: its LEF and one timing view a corner, each corner in a
# session of its own. The views of the routed slice, on extracted wires, serve the top's
# layout and sign-off; those of the placed slice serve only the top's synthesis, so that
# the top's netlist can be made before the slice is routed.
$(SLICE)/abstract/fle_slice_%.lib: $(SLICE)/final/fle_slice.gds $(call fle_stamp,slice-abstract)
	mkdir -p $(@D)
	$(call fle_run,$(SLICE_DETAIL),abstract.tcl,abstract_$*,FLE_CORNER=$* FLE_DB=$(SLICE)/final/fle_slice.odb \
	  FLE_SDC=$(SLICE_SDC) FLE_VIEW=$(@D)/fle_slice_$* FLE_PARASITICS=extraction)

$(SLICE)/abstract/fle_slice_slow.lef: $(SLICE)/abstract/fle_slice_slow.lib

$(SLICE)/abstract_place/fle_slice_%.lib: $(SLICE)/place/fle_slice.odb $(call fle_stamp,slice-abstract)
	mkdir -p $(@D)
	$(call fle_run,$(SLICE_ORFS),abstract.tcl,abstract_place_$*,FLE_CORNER=$* FLE_DB=$< \
	  FLE_SDC=$(SLICE_SDC) FLE_VIEW=$(@D)/fle_slice_$* FLE_PARASITICS=placement)

$(SLICE)/abstract_place/fle_slice_slow.lef: $(SLICE)/abstract_place/fle_slice_slow.lib

# top

$(TOP)/synth/fle.v: $(SLICE_PLACED_VIEWS) $(call fle_stamp,top-synth)
	mkdir -p $(@D)
	cp $(TOP_SDC) $(@D)/fle.sdc
	$(call fle_synthesize,fle,$@,$(@D)/fle.sdc,$(@D),fle_slice,$(FLE_RTL),$(SLICE)/abstract_place/fle_slice_slow.lib,$(SLICE)/abstract_place/fle_slice_slow.lef)

$(TOP)/floorplan/fle.odb: $(TOP)/synth/fle.v $(SLICE_VIEWS) $(TOP)/slice_lef/fle_slice_open.lef $(call fle_stamp,top-floorplan)
	mkdir -p $(@D) $(TOP_RESULTS)
	$(FLE_PYTHON) $(FLE_FLOW)/floorplan.py top --netlist $< --out $(@D) \
	  $(foreach lef,$(FLE_SYNTH_LEFS) $(SLICE)/abstract/fle_slice_slow.lef,--lef $(lef)) --tap-cell $(FLE_TAP_CELL)
	cp $< $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP)/synth/fle.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $@
	cp $(TOP_RESULTS)/2_floorplan.sdc $(@D)/fle.sdc
	$(call fle_run,$(TOP_ORFS),write_def.tcl,2_def,FLE_DB=$@ FLE_DEF=$(@D)/fle.def)
	$(call fle_run,$(TOP_ORFS),check_stage.tcl,2_check,FLE_STAGE=floorplan FLE_DB=$@ \
	  FLE_SDC=$(TOP_SDC) FLE_REPORT=$(@D)/checks.txt) || (rm -f $@; exit 1)

$(TOP)/place/fle.odb: $(TOP)/floorplan/fle.odb $(SLICE)/place/scan_chains.txt $(call fle_stamp,top-place)
	mkdir -p $(@D) $(TOP_RESULTS)
	cp $< $(TOP_RESULTS)/2_floorplan.odb
	cp $(<D)/fle.sdc $(TOP_RESULTS)/2_floorplan.sdc
	$(TOP_ORFS) FLE_CHAINS=$(@D)/scan_chains.txt FLE_SLICE_CHAINS=$(SLICE)/place/scan_chains.txt FLE_SDC=$(TOP_SDC) do-place
	cp $(TOP_RESULTS)/3_place.odb $@
	cp $(TOP_RESULTS)/3_place.sdc $(@D)/fle.sdc
	$(call fle_run,$(TOP_ORFS),write_def.tcl,3_def,FLE_DB=$@ FLE_DEF=$(@D)/fle.def)
	$(call fle_run,$(TOP_ORFS),write_netlist.tcl,3_netlist,FLE_DB=$@ FLE_NETLIST=$(@D)/fle.v)
	$(call fle_picture,$(@D)/fle.def,$(@D)/layout.png,$(SLICE)/abstract/fle_slice_slow.lef,1.0)
	$(call fle_timing,$(TOP_ORFS),$(@D),$(TOP_SDC),func shift capture mbist tap)
	$(call fle_run,$(TOP_ORFS),check_stage.tcl,3_check,FLE_STAGE=place FLE_DB=$@ \
	  FLE_SDC=$(TOP_SDC) FLE_REPORT=$(@D)/checks.txt) || (rm -f $@; exit 1)

$(SLICE)/place/scan_chains.txt: $(SLICE)/place/fle_slice.odb

# the top from its placed stage to GDS
include $(FLE_FLOW)/fle/stages.mk

# top layout stages after placement

include $(FLE_ROOT)/tools/top_layout.mk

TOP_SLICE_INPUTS = $(TOP)/slice_lef/fle_slice_open.lef $(foreach corner,slow fast,$(TOP)/slice_latency/fle_slice_$(corner).latency)
TOP_LAYOUT = $(TOP_ORFS) DESIGN_CONFIG=$(FLE_FLOW)/fle/layout.mk FLE_SDC=$(TOP_SDC) CTS_ARGS='$(FLE_TOP_CTS_ARGS)' \
             FLE_TRUNK_ROUTING=$(FLE_TOP_TRUNK_TCL)
TOP_ROUTE = $(TOP_ORFS) DESIGN_CONFIG=$(FLE_FLOW)/fle/route.mk FLE_SDC=$(TOP_SDC)
TOP_DETAIL = $(TOP_ORFS) DESIGN_CONFIG=$(FLE_FLOW)/fle/detail.mk FLE_SDC=$(TOP_SDC)
TOP_MODES = func shift capture mbist tap
TOP_LOGS = $(TOP)/orfs/logs/asap7/fle/base
TOP_REPORTS = $(TOP)/orfs/reports/asap7/fle/base
TOP_LAYOUT_HOOKS = $(FLE_FLOW)/fle/config.mk $(FLE_FLOW)/fle/layout.mk $(FLE_FLOW)/dont_use.mk $(FLE_FLOW)/setrc.tcl $(FLE_FLOW)/load_stage.tcl \
                   $(FLE_FLOW)/report_layout.tcl $(FLE_FLOW)/check_layout.tcl $(FLE_FLOW)/write_def.tcl $(FLE_FLOW)/paths.py \
                   $(FLE_FLOW)/fle/clock_arrival.tcl $(FLE_FLOW)/fle/clock_report.tcl
TOP_CTS_HOOKS = $(TOP_LAYOUT_HOOKS) $(FLE_FLOW)/fle/cts_trunk.tcl $(FLE_FLOW)/fle/cts_repair.tcl $(FLE_ROOT)/tools/top_layout.mk \
                $(FLE_TOP_TRUNK_TCL)
TOP_ROUTE_HOOKS = $(TOP_LAYOUT_HOOKS) $(FLE_FLOW)/fle/route.mk $(FLE_FLOW)/fle/fastroute.tcl $(FLE_FLOW)/fle/slice_abstract.tcl \
                  $(FLE_FLOW)/fle/grt_shift.tcl
TOP_DETAIL_HOOKS = $(TOP_ROUTE_HOOKS) $(FLE_FLOW)/fle/detail.mk $(FLE_FLOW)/fle/final_report.tcl

$(eval $(call fle_stamp_rule,top-slice,$(FLE_FLOW)/fle/slice_latency.tcl $(FLE_FLOW)/fle/slice_lef.py))
$(eval $(call fle_stamp_rule,top-cts,$(TOP_CTS_HOOKS)))
$(eval $(call fle_stamp_rule,top-grt,$(TOP_ROUTE_HOOKS)))
$(eval $(call fle_stamp_rule,top-route,$(TOP_DETAIL_HOOKS)))
$(eval $(call fle_stamp_rule,top-eco,$(TOP_DETAIL_HOOKS) $(FLE_ROOT)/tools/eco.tcl $(FLE_FLOW)/fle/eco.tcl $(FLE_FLOW)/fle/tap_balance.tcl $(FLE_FLOW)/fle/clock_arrival.tcl))
$(eval $(call fle_stamp_rule,top-final,$(TOP_DETAIL_HOOKS) $(FLE_FLOW)/picture.tcl))

.PHONY: top-slice top-cts top-grt top-route top-eco top-final

top-slice: $(TOP_SLICE_INPUTS)
top-cts: $(TOP)/cts/fle.odb
top-grt: $(TOP)/grt/fle.odb
top-route: $(TOP)/route/fle.odb
top-eco: $(TOP)/eco/fle.odb
top-final: $(TOP)/final/fle.gds

# $(call top_clocks,orfs,stage folder,parasitics): each branch's insertion delay against the slice's
top_clocks = $(call fle_run,$(1),fle/clock_report.tcl,clocks,FLE_DB=$(2)/fle.odb FLE_PARASITICS=$(3) \
  FLE_REPORT=$(2)/clock_branches.txt) && grep "^branch" $(2)/clock_branches.txt

# the routed slice as the top's layout sees it: its abstract opened at the pins, and the
# mean arrival at its registers at each corner
$(TOP)/slice_lef/fle_slice_open.lef: $(SLICE_VIEWS) $(call fle_stamp,top-slice)
	mkdir -p $(@D)
	$(FLE_PYTHON) $(FLE_FLOW)/fle/slice_lef.py $(SLICE)/abstract/fle_slice_slow.lef $@

$(TOP)/slice_latency/fle_slice_%.latency: $(SLICE)/final/fle_slice.gds $(call fle_stamp,top-slice)
	mkdir -p $(@D)
	$(call fle_run,$(SLICE_DETAIL) WORK_HOME=$(TOP)/slice_orfs,fle/slice_latency.tcl,latency_$*,FLE_CORNER=$* \
	  FLE_DB=$(SLICE)/final/fle_slice.odb FLE_SDC=$(SLICE_SDC) FLE_LATENCY=$@)

# Own trunk and branches to the slice pins, the tree builder under the taps, delay lines
# to the slices' insertion delay, lockup latches where a chain changes branch, then timing
# repair under the constraints read again.
$(TOP)/cts/fle.odb: $(TOP)/place/fle.odb $(SLICE_VIEWS) $(TOP_SLICE_INPUTS) $(call fle_stamp,top-cts)
	mkdir -p $(@D) $(TOP_RESULTS)
	cp $< $(TOP_RESULTS)/3_place.odb
	cp $(<D)/fle.sdc $(TOP_RESULTS)/3_place.sdc
	$(TOP_LAYOUT) FLE_CHAINS_IN=$(<D)/scan_chains.txt FLE_CHAINS=$(@D)/scan_chains.txt do-cts
	cp $(TOP_RESULTS)/4_cts.odb $@
	cp $(TOP_RESULTS)/4_cts.sdc $(@D)/fle.sdc
	grep -h "^clock trunk\|^tree builder\|^lockup\|^branch\|^delay lines\|after the tree\|shift mode" \
	  $(TOP_LOGS)/4_1_cts.log > $(@D)/clock_tree.txt
	$(call fle_run,$(TOP_LAYOUT),write_def.tcl,4_def,FLE_DB=$@ FLE_DEF=$(@D)/fle.def)
	$(call fle_layout_timing,$(TOP_LAYOUT),$(@D),$(TOP_SDC),$(TOP_MODES),placement)
	$(call top_clocks,$(TOP_LAYOUT),$(@D),placement)
	$(call fle_run,$(TOP_LAYOUT),check_stage.tcl,4_check,FLE_STAGE=cts FLE_DB=$@ \
	  FLE_SDC=$(TOP_SDC) FLE_REPORT=$(@D)/checks.txt) || (rm -f $@; exit 1)
	$(call fle_run,$(TOP_LAYOUT),check_layout.tcl,4_layout,FLE_STAGE=cts FLE_DB=$@ \
	  FLE_REPORT=$(@D)/layout.txt) || (rm -f $@; exit 1)

# Global routing with the flow's repairs. It stops on overflow, except on edges over their
# adjusted capacity that the router reports as having free tracks, and its timing is read
# here before the detailed router starts.
$(TOP)/grt/fle.odb: $(TOP)/cts/fle.odb $(call fle_stamp,top-grt)
	mkdir -p $(@D) $(TOP_RESULTS)
	cp $< $(TOP_RESULTS)/4_cts.odb
	cp $(<D)/fle.sdc $(TOP_RESULTS)/4_cts.sdc
	rm -f $(TOP_REPORTS)/congestion*.rpt
	$(TOP_ROUTE) do-grt
	cp $(TOP_RESULTS)/5_1_grt.odb $@
	cp $(TOP_RESULTS)/5_1_grt.sdc $(@D)/fle.sdc
	cp $(TOP_REPORTS)/congestion_post_recover_power.rpt $(@D)/congestion.rpt 2>/dev/null || : > $(@D)/congestion.rpt
	$(call fle_overflow,$(TOP_LOGS)/5_1_grt.log,$(@D)) || (rm -f $@; exit 1)
	$(call fle_run,$(TOP_ROUTE),write_def.tcl,5_def,FLE_DB=$@ FLE_DEF=$(@D)/fle.def)
	$(call fle_layout_timing,$(TOP_ROUTE),$(@D),$(TOP_SDC),$(TOP_MODES),global_routing)
	$(call top_clocks,$(TOP_ROUTE),$(@D),global_routing)
	$(call fle_run,$(TOP_ROUTE),check_layout.tcl,5_layout,FLE_STAGE=grt FLE_DB=$@ \
	  FLE_REPORT=$(@D)/layout.txt) || (rm -f $@; exit 1)

# detailed routing and fill in every row
$(TOP)/route/fle.odb: $(TOP)/grt/fle.odb $(call fle_stamp,top-route)
	mkdir -p $(@D) $(TOP_RESULTS)
	cp $< $(TOP_RESULTS)/5_1_grt.odb
	cp $(<D)/fle.sdc $(TOP_RESULTS)/5_1_grt.sdc
	$(TOP_DETAIL) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $@
	cp $(TOP_RESULTS)/5_route.sdc $(@D)/fle.sdc
	grep "Number of violations" $(TOP_LOGS)/5_2_route.log | tail -1 > $(@D)/router_violations.txt
	cp $(TOP_REPORTS)/5_route_drc.rpt $(@D)/route_drc.rpt
	$(call fle_run,$(TOP_DETAIL),write_def.tcl,5_def,FLE_DB=$@ FLE_DEF=$(@D)/fle.def)
	$(call fle_layout_timing,$(TOP_DETAIL),$(@D),$(TOP_SDC),$(TOP_MODES),extraction)
	$(call top_clocks,$(TOP_DETAIL),$(@D),extraction)
	$(call fle_run,$(TOP_DETAIL),check_layout.tcl,5_layout,FLE_STAGE=route FLE_DB=$@ \
	  FLE_REPORT=$(@D)/layout.txt) || (rm -f $@; exit 1)

# Timing ECO on the routed wires (tools/eco.tcl), late input budgets as sign-off reads them.
# A setup margin of 10 ps is kept: in run T7 the ECO left key_valid[4]'s path into its skid
# register at +0.8 ps, which sign-off read at -5.0 ps. With the margin alone the repair stopped
# at +2.1 ps, undoing a round for too little gain, so every round that gains is routed.
FLE_TOP_ECO_HOLD_MARGIN = 3
FLE_TOP_ECO_SETUP_MARGIN = 10
$(TOP)/eco/fle.odb: $(TOP)/route/fle.odb $(call fle_stamp,top-eco)
	mkdir -p $(@D)
	$(call fle_run,$(TOP_DETAIL),fle/eco.tcl,5_eco,FLE_DB=$< FLE_SDC=$(TOP_SDC) FLE_ECO_DB=$@ \
	  FLE_ECO_HOLD_MARGIN=$(FLE_TOP_ECO_HOLD_MARGIN) FLE_ECO_SETUP_MARGIN=$(FLE_TOP_ECO_SETUP_MARGIN) FLE_ECO_ALL_GAINS=1 \
	  FLE_ECO_EDITS=$(FLE_FLOW)/fle/tap_balance.tcl) || (rm -f $@; exit 1)
	grep "^eco " $(TOP_LOGS)/5_eco.log > $(@D)/eco.txt
	cp $(<D)/fle.sdc $(@D)/fle.sdc
	$(call fle_run,$(TOP_DETAIL),write_def.tcl,5_def,FLE_DB=$@ FLE_DEF=$(@D)/fle.def)
	$(call fle_layout_timing,$(TOP_DETAIL),$(@D),$(TOP_SDC),$(TOP_MODES),extraction)
	$(call fle_run,$(TOP_DETAIL),check_layout.tcl,5_layout,FLE_STAGE=route FLE_DB=$@ \
	  FLE_REPORT=$(@D)/layout.txt) || (rm -f $@; exit 1)

# final database, DEF, netlist and GDS with the routed slice in it
$(TOP)/final/fle.gds: $(TOP)/eco/fle.odb $(SLICE)/final/fle_slice.gds $(call fle_stamp,top-final)
	mkdir -p $(@D) $(TOP_RESULTS)
	cp $< $(TOP_RESULTS)/5_route.odb
	cp $(<D)/fle.sdc $(TOP_RESULTS)/5_route.sdc
	$(TOP_DETAIL) do-finish do-gds
	cp $(TOP_RESULTS)/6_final.odb $(@D)/fle.odb
	cp $(TOP_RESULTS)/6_final.def $(@D)/fle.def
	cp $(TOP_RESULTS)/6_final.v $(@D)/fle.v
	cp $(TOP_RESULTS)/6_final.sdc $(@D)/fle.sdc
	cp $(TOP)/cts/scan_chains.txt $(@D)/scan_chains.txt
	$(call fle_layout_timing,$(TOP_DETAIL),$(@D),$(TOP_SDC),$(TOP_MODES),extraction)
	$(call top_clocks,$(TOP_DETAIL),$(@D),extraction)
	$(call fle_run,$(TOP_DETAIL),check_stage.tcl,6_check,FLE_STAGE=final FLE_DB=$(@D)/fle.odb \
	  FLE_SDC=$(TOP_SDC) FLE_REPORT=$(@D)/checks.txt)
	$(call fle_run,$(TOP_DETAIL),check_layout.tcl,6_layout,FLE_STAGE=final FLE_DB=$(@D)/fle.odb \
	  FLE_REPORT=$(@D)/layout.txt)
	$(call fle_picture,$(@D)/fle.def,$(@D)/layout.png,$(SLICE)/abstract/fle_slice_slow.lef,1.0)
	cp $(TOP_RESULTS)/6_final.gds $@

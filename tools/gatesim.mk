FLE_ROOT ?= $(CURDIR)
FLE_BUILD ?= $(FLE_ROOT)/build
FLE_PYTHON ?= python3

GATESIM_EXE ?= poppy
GATESIM_THREADS ?= 4
GATESIM_BUILD ?= $(FLE_BUILD)/gatesim

# final netlists, and the chain definitions: the slice's from its placement, the top's after its
# clock tree, which adds lockup latches
GATESIM_SLICE_NETLIST ?= $(FLE_BUILD)/fle_slice/final/fle_slice.v
GATESIM_SLICE_CHAINS ?= $(FLE_BUILD)/fle_slice/final/scan_chains.txt
GATESIM_TOP_NETLIST ?= $(FLE_BUILD)/fle/final/fle.v
GATESIM_TOP_CHAINS ?= $(FLE_BUILD)/fle/final/scan_chains.txt

# slice:macro:bit:value of the stuck read data bit in the faulty BIST run, and a stuck bit in each of
# the 80 macros for the run that shows every fail bit at the TAP
GATESIM_FAULT ?= 3:8:77:1
gatesim_comma = ,
gatesim_empty =
GATESIM_FAULT_EVERY = $(subst $(gatesim_empty) ,$(gatesim_comma),$(strip \
  $(foreach slice,0 1 2 3 4 5 6 7,$(foreach macro,0 1 2 3 4 5 6 7 8 9,$(slice):$(macro):$(slice)$(macro):1))))

# The kit has Verilog models of its RVT cells only. Their LVT and SLVT twins, which the netlists
# also use, are the same models renamed, written at run time.
GATESIM_KIT_CELLS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
GATESIM_CELL_LIST = $(GATESIM_BUILD)/cells/cells.f
GATESIM_MODELS = $(FLE_ROOT)/tb/models/fakeram_256x128.sv $(FLE_ROOT)/tb/models/fakeram_256x64.sv
GATESIM_CHAINS = $(FLE_PYTHON) $(FLE_ROOT)/scripts/gatesim_chains.py
GATESIM_SOURCES = -f $(GATESIM_CELL_LIST) $(GATESIM_MODELS) $(FLE_ROOT)/rtl/fle_pkg.sv

# netlists and macro models start from X, without delays or timing checks
GATESIM_OPTIONS = --timescale 1ns/1ps -nospecify --threads $(GATESIM_THREADS) --error-exit 1

.PHONY: gatesim gatesim-scan-slice gatesim-scan-top gatesim-bist-top

# one run at a time, each on GATESIM_THREADS threads
.NOTPARALLEL: gatesim
gatesim: gatesim-scan-slice gatesim-scan-top gatesim-bist-top

$(GATESIM_CELL_LIST): $(GATESIM_KIT_CELLS)
	$(if $(GATESIM_KIT_CELLS),,$(error no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell))
	rm -rf $(@D) && mkdir -p $(@D)
	for model in $(GATESIM_KIT_CELLS); do \
	  for vt in R:RVT L:LVT SL:SLVT; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$${vt%%:*}/g" $$model > $(@D)/$$(basename $$model | sed "s/_RVT_/_$${vt#*:}_/"); \
	  done; \
	done
	for model in $(@D)/*.v; do echo "-v $$model"; done > $@

# $(call gatesim_run,folder,options,sources,bench top,plusargs): one run, which passes on exit 0 with
# GATESIM PASS as its last verdict; run.cmd beside its log repeats it
define gatesim_run
mkdir -p $(1) && \
echo '$(GATESIM_EXE) sim $(2) $(3) --top $(4) $(5)' > $(1)/run.cmd && \
start=$$(date +%s); cd $(1) && sh run.cmd > run.log 2>&1; status=$$?; \
echo "$(notdir $(1)): exit $$status after $$(($$(date +%s) - start)) s"; \
grep -E '^(scan|bist|bypass):|^ERROR|^GATESIM|: error:' run.log | head -n 40; \
test $$status -eq 0 && test "$$(grep -E '^GATESIM' run.log | tail -n 1)" = "GATESIM PASS"
endef

# the slice's nine chains, traced in the netlist and shifted through it
gatesim-scan-slice: $(GATESIM_CELL_LIST)
	rm -rf $(GATESIM_BUILD)/scan_slice && mkdir -p $(GATESIM_BUILD)/scan_slice
	@status=0; \
	$(GATESIM_CHAINS) --chains $(GATESIM_SLICE_CHAINS) --out $(GATESIM_BUILD)/scan_slice/chains.hex \
	  --netlist $(GATESIM_SLICE_NETLIST) $$(sed 's/^-v/--cells/' $(GATESIM_CELL_LIST)) || status=1; \
	( $(call gatesim_run,$(GATESIM_BUILD)/scan_slice,$(GATESIM_OPTIONS),$(GATESIM_SOURCES) \
	  $(GATESIM_SLICE_NETLIST) $(FLE_ROOT)/tb/fle_scan_tb.sv -G TOP=0,fle_scan_tb,+chains=chains.hex) ) || status=1; \
	exit $$status

# the block's 72 chains through the top's netlist and eight copies of the slice's
gatesim-scan-top: $(GATESIM_CELL_LIST)
	rm -rf $(GATESIM_BUILD)/scan_top && mkdir -p $(GATESIM_BUILD)/scan_top
	@status=0; \
	$(GATESIM_CHAINS) --chains $(GATESIM_TOP_CHAINS) --slice-chains $(GATESIM_SLICE_CHAINS) \
	  --out $(GATESIM_BUILD)/scan_top/chains.hex --netlist $(GATESIM_TOP_NETLIST) --netlist $(GATESIM_SLICE_NETLIST) \
	  $$(sed 's/^-v/--cells/' $(GATESIM_CELL_LIST)) || status=1; \
	( $(call gatesim_run,$(GATESIM_BUILD)/scan_top,$(GATESIM_OPTIONS),$(GATESIM_SOURCES) \
	  $(GATESIM_SLICE_NETLIST) $(GATESIM_TOP_NETLIST) $(FLE_ROOT)/tb/fle_scan_tb.sv -G TOP=1,fle_scan_tb,+chains=chains.hex) ) \
	  || status=1; \
	exit $$status

# BIST runs through the TAP: every macro passes, one macro fails, every macro fails
gatesim-bist-top: $(GATESIM_CELL_LIST)
	rm -rf $(GATESIM_BUILD)/bist_top $(GATESIM_BUILD)/bist_top_fault $(GATESIM_BUILD)/bist_top_every
	@status=0; \
	( $(call gatesim_run,$(GATESIM_BUILD)/bist_top,$(GATESIM_OPTIONS),$(GATESIM_SOURCES) \
	  $(GATESIM_SLICE_NETLIST) $(GATESIM_TOP_NETLIST) $(FLE_ROOT)/tb/fle_bist_tap_tb.sv,fle_bist_tap_tb,) ) || status=1; \
	( $(call gatesim_run,$(GATESIM_BUILD)/bist_top_fault,$(GATESIM_OPTIONS),$(GATESIM_SOURCES) \
	  $(GATESIM_SLICE_NETLIST) $(GATESIM_TOP_NETLIST) $(FLE_ROOT)/tb/fle_bist_tap_tb.sv,fle_bist_tap_tb, \
	  +fault_macro=$(GATESIM_FAULT)) ) || status=1; \
	( $(call gatesim_run,$(GATESIM_BUILD)/bist_top_every,$(GATESIM_OPTIONS),$(GATESIM_SOURCES) \
	  $(GATESIM_SLICE_NETLIST) $(GATESIM_TOP_NETLIST) $(FLE_ROOT)/tb/fle_bist_tap_tb.sv,fle_bist_tap_tb, \
	  +fault_macro=$(GATESIM_FAULT_EVERY)) ) || status=1; \
	exit $$status

# Probe, not a check: the slice's scan run with the chains filled with GATESIM_PROBE_FILL instead of
# zeros before the capture, from a copy of the locked scan bench that differs in that one line and is
# written into the build folder at run time. It reports how many captured bits are unknown, so that
# two chain orders can be compared under more than one load; it fails only when the copy can't be
# made or the run doesn't report its capture.
GATESIM_PROBE_FILL ?= 1
GATESIM_PROBE = $(GATESIM_BUILD)/probe_fill_$(GATESIM_PROBE_FILL)

.PHONY: gatesim-probe-fill
gatesim-probe-fill: $(GATESIM_CELL_LIST)
	rm -rf $(GATESIM_PROBE) && mkdir -p $(GATESIM_PROBE)
	sed "247s/: 1'b0;$$/: 1'b$(GATESIM_PROBE_FILL);/" $(FLE_ROOT)/tb/fle_scan_tb.sv > $(GATESIM_PROBE)/fle_scan_fill_tb.sv
	test "$$(diff $(FLE_ROOT)/tb/fle_scan_tb.sv $(GATESIM_PROBE)/fle_scan_fill_tb.sv | grep -c '^>')" = 1
	$(GATESIM_CHAINS) --chains $(GATESIM_SLICE_CHAINS) --out $(GATESIM_PROBE)/chains.hex \
	  --netlist $(GATESIM_SLICE_NETLIST) $$(sed 's/^-v/--cells/' $(GATESIM_CELL_LIST))
	-( $(call gatesim_run,$(GATESIM_PROBE),$(GATESIM_OPTIONS),$(GATESIM_SOURCES) \
	  $(GATESIM_SLICE_NETLIST) $(GATESIM_PROBE)/fle_scan_fill_tb.sv -G TOP=0,fle_scan_tb,+chains=chains.hex) )
	grep -E '^scan: capture of [0-9]+ flops, [0-9]+ bits unknown' $(GATESIM_PROBE)/run.log

# The fill probe as a check: it fails when a captured bit is unknown, as well as when the run doesn't
# report its capture.
.PHONY: gatesim-fill-check
gatesim-fill-check: gatesim-probe-fill
	@if grep -qE '^scan: capture of [0-9]+ flops, 0 bits unknown$$' $(GATESIM_PROBE)/run.log; then \
	  echo "$(notdir $(GATESIM_PROBE)): no captured bit unknown"; \
	else \
	  echo "$(notdir $(GATESIM_PROBE)): captured bits unknown"; exit 1; \
	fi

# Read-data bypass of release 1.2: the slice's chains loaded through the scan ports with each pattern
# of tests/gatesim/bypass_loads.py, one capture with test_mode high and scan_en low, and every read
# data register that its gate clocked compared with the bypass word of its macro's inputs. Release
# 1.1's slice has no bypass, so on the default netlists the check fails, and gatesim-bypass-negative
# passes only when it does.
GATESIM_BYPASS = $(GATESIM_BUILD)/bypass_slice
GATESIM_BYPASS_SEED ?= 1
GATESIM_RELEASE_SLICE_NETLIST = $(FLE_BUILD)/fle_slice/final/fle_slice.v
GATESIM_RELEASE_SLICE_CHAINS = $(FLE_BUILD)/fle_slice/final/scan_chains.txt

.PHONY: gatesim-bypass-slice gatesim-bypass-negative
gatesim-bypass-slice: $(GATESIM_CELL_LIST)
	rm -rf $(GATESIM_BYPASS) && mkdir -p $(GATESIM_BYPASS)
	@status=0; \
	$(GATESIM_CHAINS) --chains $(GATESIM_SLICE_CHAINS) --netlist $(GATESIM_SLICE_NETLIST) \
	  $$(sed 's/^-v/--cells/' $(GATESIM_CELL_LIST)) --write $(GATESIM_BYPASS)/traced.txt && \
	$(FLE_PYTHON) $(FLE_ROOT)/tests/gatesim/bypass_loads.py --traced $(GATESIM_BYPASS)/traced.txt \
	  --netlist $(GATESIM_SLICE_NETLIST) --out $(GATESIM_BYPASS) --seed $(GATESIM_BYPASS_SEED) || status=1; \
	test $$status -eq 0 && \
	( $(call gatesim_run,$(GATESIM_BYPASS),$(GATESIM_OPTIONS) +incdir+$(GATESIM_BYPASS),$(GATESIM_SOURCES) \
	  $(GATESIM_SLICE_NETLIST) $(FLE_ROOT)/tests/gatesim/fle_bypass_tb.sv,fle_bypass_tb,) ) || status=1; \
	exit $$status

# the check has run and found bits that differ or are unknown
gatesim-bypass-negative:
	-@$(MAKE) --no-print-directory gatesim-bypass-slice GATESIM_SLICE_NETLIST=$(GATESIM_RELEASE_SLICE_NETLIST) \
	  GATESIM_SLICE_CHAINS=$(GATESIM_RELEASE_SLICE_CHAINS) GATESIM_BYPASS=$(GATESIM_BUILD)/bypass_slice_release
	@log=$(GATESIM_BUILD)/bypass_slice_release/run.log; \
	summary=$$(grep -E '^bypass: [0-9]+ registers and [0-9]+ bits compared' $$log); \
	set -- $$(echo "$$summary" | tr -cs '0-9' ' '); \
	if [ -n "$$summary" ] && [ "$$(grep -E '^GATESIM' $$log | tail -n 1)" = "GATESIM FAIL" ] && \
	   [ "$$2" -gt 0 ] && [ $$(($$3 + $$4)) -gt 0 ]; then \
	  echo "bypass_slice_release: the check fails on release 1.1 as it must ($$summary)"; \
	else \
	  echo "bypass_slice_release: the check doesn't fail on release 1.1 by a compare"; exit 1; \
	fi

# Release 1.2 (ECO 1): the runs above on its final netlists, each in its own folder below
# GATESIM_ECO1_BUILD. gatesim-eco1 goes on past a failed run and fails if any failed.
GATESIM_ECO1_BUILD ?= $(FLE_BUILD)/gatesim_eco1
GATESIM_ECO1 = GATESIM_BUILD=$(GATESIM_ECO1_BUILD) \
  GATESIM_SLICE_NETLIST=$(FLE_BUILD)/fle_slice_eco1/final/fle_slice.v \
  GATESIM_SLICE_CHAINS=$(FLE_BUILD)/fle_slice_eco1/final/scan_chains.txt \
  GATESIM_TOP_NETLIST=$(FLE_BUILD)/fle_eco1/final/fle.v \
  GATESIM_TOP_CHAINS=$(FLE_BUILD)/fle_eco1/final/scan_chains.txt \
  GATESIM_PROBE_FILL=1
GATESIM_ECO1_RUNS = scan-slice fill-check bypass-slice scan-top bist-top

.PHONY: gatesim-eco1 $(addprefix gatesim-eco1-,$(GATESIM_ECO1_RUNS))
$(addprefix gatesim-eco1-,$(GATESIM_ECO1_RUNS)): gatesim-eco1-%:
	@$(MAKE) --no-print-directory gatesim-$* $(GATESIM_ECO1)

gatesim-eco1:
	@failed=; \
	for run in $(GATESIM_ECO1_RUNS); do \
	  $(MAKE) --no-print-directory gatesim-eco1-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "gatesim-eco1: failed:$$failed"; exit 1; fi; \
	echo "gatesim-eco1: every run passed"

# Timed shift runs of release 1.2: a scan bench through each level's final netlists with the
# delays that flow/sdf.mk writes, the maximum delays at SS and the minimum at FF. The bench is
# the project's timed one (tests/gatesim/fle_scan_timed_tb.sv), which drives the inputs and
# strobes the outputs within the shift mode's budgets; make gatesim-timed-locked runs the
# locked scan bench the same way. Each run goes twice, with the cells' own setup and hold
# limits and with every limit bounded from below (scripts/sdf_bound.py), since the
# simulator's delayed signals for negative limits can leave a check looser than its own
# limit. A timing check violation sets its flop unknown. A run passes on GATESIM PASS and an
# annotation summary in which every entry is applied and no check is violated
# (tools/gatesim_sdf.py). gatesim-timed goes on past a failed run and fails if any did.
GATESIM_TIMED_BENCH ?= $(FLE_ROOT)/tests/gatesim/fle_scan_timed_tb.sv
GATESIM_TIMED_BUILD ?= $(FLE_BUILD)/gatesim_timed
GATESIM_TIMED_CORNERS ?= SS FF
GATESIM_TIMED_SLICE_CHAINS ?= $(FLE_BUILD)/fle_slice_eco1/final/scan_chains.txt
GATESIM_TIMED_TOP_CHAINS ?= $(FLE_BUILD)/fle_eco1/final/scan_chains.txt
GATESIM_TIMED_RUNS = $(foreach level,slice top,$(foreach corner,$(GATESIM_TIMED_CORNERS),$(foreach limits,own bound,$(level)_$(corner)_$(limits))))
GATESIM_TIMED_OPTIONS = --timescale 1ns/1ps --threads $(GATESIM_THREADS) --error-exit 1 \
  -sdf_macro fakeram_256x128,fakeram_256x64 -tchk_xgen -tchk_report tchk.txt
gatesim_timed_mtm = $(if $(filter SS,$(1)),max,min)
gatesim_timed_bench_top = $(basename $(notdir $(GATESIM_TIMED_BENCH)))
gatesim_timed_scope = $(gatesim_timed_bench_top).$(if $(filter top,$(1)),g_top,g_slice).dut
gatesim_timed_cell = $(if $(filter top,$(1)),fle,fle_slice)
gatesim_timed_macros = $(if $(filter top,$(1)),80,10)
gatesim_timed_netlists = $(FLE_SDF_SLICE_NETLIST) $(if $(filter top,$(1)),$(FLE_SDF_TOP_NETLIST))
gatesim_timed_chains = $(if $(filter top,$(1)),--chains $(GATESIM_TIMED_TOP_CHAINS) --slice-chains \
  $(GATESIM_TIMED_SLICE_CHAINS),--chains $(GATESIM_TIMED_SLICE_CHAINS))

gatesim_timed_folder = $(GATESIM_TIMED_BUILD)/scan_$(1)_$(2)_$(3)
gatesim_timed_sdf = $(if $(filter own,$(3)),$(FLE_SDF)/$(call gatesim_timed_cell,$(1))_$(2).sdf,$(call gatesim_timed_folder,$(1),$(2),$(3))/$(3).sdf)
gatesim_timed_copy = $(if $(filter bound,$(1)),$(FLE_ROOT)/scripts/sdf_bound.py,$(FLE_ROOT)/tests/gatesim/sdf_faults.py --fault $(1))

# $(call gatesim_timed_run,level,corner,limits)
define gatesim_timed_run
rm -rf $(call gatesim_timed_folder,$(1),$(2),$(3)) && mkdir -p $(call gatesim_timed_folder,$(1),$(2),$(3)) && \
$(if $(filter-out own,$(3)),$(FLE_PYTHON) $(call gatesim_timed_copy,$(3)) --sdf $(FLE_SDF)/$(call gatesim_timed_cell,$(1))_$(2).sdf \
  --out $(call gatesim_timed_sdf,$(1),$(2),$(3)) && ) \
$(GATESIM_CHAINS) $(call gatesim_timed_chains,$(1)) --out $(call gatesim_timed_folder,$(1),$(2),$(3))/chains.hex \
  $(if $(filter top,$(1)),--netlist $(FLE_SDF_TOP_NETLIST)) --netlist $(FLE_SDF_SLICE_NETLIST) $$(sed 's/^-v/--cells/' $(GATESIM_CELL_LIST)) && \
( $(call gatesim_run,$(call gatesim_timed_folder,$(1),$(2),$(3)),$(GATESIM_TIMED_OPTIONS) \
  -sdf $(call gatesim_timed_mtm,$(2)):$(call gatesim_timed_scope,$(1))=$(call gatesim_timed_sdf,$(1),$(2),$(3)),\
  $(GATESIM_SOURCES) $(call gatesim_timed_netlists,$(1)) $(GATESIM_TIMED_BENCH) -G TOP=$(if $(filter top,$(1)),1,0),\
  $(gatesim_timed_bench_top),+chains=chains.hex) ); status=$$?; \
$(FLE_PYTHON) $(FLE_ROOT)/tools/gatesim_sdf.py --log $(call gatesim_timed_folder,$(1),$(2),$(3))/run.log \
  --macros $(call gatesim_timed_macros,$(1)) || status=1; \
exit $$status
endef

gatesim_timed_part = $(word $(1),$(subst _, ,$(2)))

# the negative runs: the slice at FF with a hold limit of 5 ns on one scan flop's scan input,
# and with a cell entry for an instance that the netlist does not hold (tests/gatesim/sdf_faults.py)
GATESIM_TIMED_FAULTS = slice_FF_hold slice_FF_missing

.PHONY: gatesim-timed gatesim-timed-negative $(addprefix gatesim-timed-,$(GATESIM_TIMED_RUNS) $(GATESIM_TIMED_FAULTS))
$(addprefix gatesim-timed-,$(GATESIM_TIMED_RUNS) $(GATESIM_TIMED_FAULTS)): gatesim-timed-%: $(GATESIM_CELL_LIST)
	@$(call gatesim_timed_run,$(call gatesim_timed_part,1,$*),$(call gatesim_timed_part,2,$*),$(call gatesim_timed_part,3,$*))

# the locked scan bench, which drives its inputs and strobes its outputs 7.5 ns after each
# rising edge, later than the shift mode's input budget of 4.5 ns
.PHONY: gatesim-timed-locked
gatesim-timed-locked:
	@$(MAKE) --no-print-directory gatesim-timed GATESIM_TIMED_BENCH=$(FLE_ROOT)/tb/fle_scan_tb.sv \
	  GATESIM_TIMED_BUILD=$(FLE_BUILD)/gatesim_timed_locked

gatesim-timed: $(GATESIM_CELL_LIST)
	@failed=; \
	for run in $(GATESIM_TIMED_RUNS); do \
	  $(MAKE) --no-print-directory gatesim-timed-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "gatesim-timed: failed:$$failed"; exit 1; fi; \
	echo "gatesim-timed: every run passed"

# passes only when both faulty runs fail for their fault: the first by misses in the shifted
# pattern and by timing check violations, the second by the cell that is not found
gatesim-timed-negative: $(GATESIM_CELL_LIST)
	@mkdir -p $(GATESIM_TIMED_BUILD); status=0; \
	$(MAKE) --no-print-directory gatesim-timed-slice_FF_hold > $(GATESIM_TIMED_BUILD)/negative_hold.log 2>&1 && status=1; \
	log=$(call gatesim_timed_folder,slice,FF,hold)/run.log; \
	if [ "$$(grep -E '^GATESIM' $$log | tail -n 1)" = "GATESIM FAIL" ] && grep -qE 'scan_out\[[0-9]+\]: [0-9]+ of [0-9]+ shifted bits differ' $$log && \
	   grep -qE '^timed: [1-9][0-9]* timing check violations' $(GATESIM_TIMED_BUILD)/negative_hold.log; then \
	  echo "slice_FF_hold: the run fails as it must ($$(grep -E '^timed: [0-9]+ timing check violations' $(GATESIM_TIMED_BUILD)/negative_hold.log))"; \
	else \
	  echo "slice_FF_hold: the run doesn't fail by shifted bits and violations"; status=1; \
	fi; \
	$(MAKE) --no-print-directory gatesim-timed-slice_FF_missing > $(GATESIM_TIMED_BUILD)/negative_missing.log 2>&1 && status=1; \
	if grep -qE '^timed: missing: 1$$' $(GATESIM_TIMED_BUILD)/negative_missing.log; then \
	  echo "slice_FF_missing: the run fails as it must (a cell entry not found)"; \
	else \
	  echo "slice_FF_missing: the run doesn't fail by the cell entry not found"; status=1; \
	fi; \
	exit $$status

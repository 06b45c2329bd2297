# The configuration window probe of tests/probes/ in the simulator, on the RTL with the kit's
# models of the cells that it instantiates: one run a kind and seed, four side by side on two
# threads each, then the analysis of every log (runs W1 and W2). A probe, not a check: it
# fails only when a run or the analysis does not finish.
PROBE_WINDOW_BUILD ?= $(FLE_BUILD)/probe_window
PROBE_WINDOW_CELLS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
  SEQ_RVT_TT_220101.v INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v)

# kind:first seed:last seed:scenarios; the mixed runs rotate through every kind but reset
PROBE_WINDOW_SETS = mixed:1:12:150 reads:101:104:300 lead:801:804:300 bist:201:206:40 burst:301:303:300 \
  random:401:403:300 single:501:501:200 idle:601:601:200 backup:701:701:20 reset:901:908:500
probe_window_field = $(word $(1),$(subst :, ,$(2)))
PROBE_WINDOW_RUNS = $(foreach set,$(PROBE_WINDOW_SETS),$(foreach seed,$(shell seq $(call probe_window_field,2,$(set)) \
  $(call probe_window_field,3,$(set))),$(call probe_window_field,1,$(set))_$(if $(filter mixed,$(call probe_window_field,1,$(set))),$(shell printf %02d $(seed)),$(seed))_$(call probe_window_field,4,$(set))))
probe_window_log = $(PROBE_WINDOW_BUILD)/$(word 1,$(subst _, ,$(1)))_$(word 2,$(subst _, ,$(1))).log

.PHONY: probe-window $(addprefix probe-window-,$(PROBE_WINDOW_RUNS))
$(addprefix probe-window-,$(PROBE_WINDOW_RUNS)): probe-window-%:
	@mkdir -p $(PROBE_WINDOW_BUILD)
	@cd $(FLE_ROOT) && $(GATESIM_EXE) sim --timescale 1ns/1ps --error-exit 1 --threads 2 $(addprefix -v ,$(PROBE_WINDOW_CELLS)) \
	  -f tests/probes/window_probe.f --top fle_window_probe_tb +seed=$(shell echo $(word 2,$(subst _, ,$*)) | sed 's/^0//') \
	  +scenarios=$(word 3,$(subst _, ,$*)) $(if $(filter mixed,$(word 1,$(subst _, ,$*))),,+kind=$(word 1,$(subst _, ,$*))) \
	  > $(call probe_window_log,$*) 2>&1 || { echo "probe-window: $* failed, see $(call probe_window_log,$*)"; exit 1; }
	@echo "probe-window: $* done"

probe-window:
	rm -rf $(PROBE_WINDOW_BUILD)
	$(MAKE) --no-print-directory -j 4 $(addprefix probe-window-,$(PROBE_WINDOW_RUNS))
	$(FLE_PYTHON) $(FLE_ROOT)/tests/probes/window_probe.py $(PROBE_WINDOW_BUILD)/*_*.log > $(PROBE_WINDOW_BUILD)/analysis.txt
	cat $(PROBE_WINDOW_BUILD)/analysis.txt

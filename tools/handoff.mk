# Hand-off views of both levels, written by the place-and-route program from each level's
# final database, and read back by it. The views wait on the final files alone, and the
# block's Liberty also on the slice's views.

HANDOFF = $(FLE_BUILD)/handoff
HANDOFF_SLICE = $(HANDOFF)/fle_slice
HANDOFF_TOP = $(HANDOFF)/fle
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CORNERS = slow typical fast

# the views, and their read-back, rerun when their own scripts change
$(eval $(call fle_stamp_rule,handoff,$(addprefix $(FLE_FLOW)/handoff/,corner.tcl views.tcl mode_sdc.tcl netlist.tcl \
  clock_insertion.tcl)))
$(eval $(call fle_stamp_rule,handoff-read,$(addprefix $(FLE_FLOW)/handoff/,corner.tcl read_views.tcl read_spef.tcl)))

# logs of each level's sessions stay in the hand-off work folder
HANDOFF_SLICE_ORFS = $(SLICE_DETAIL) WORK_HOME=$(HANDOFF_WORK)/fle_slice/orfs FLE_WORK=$(HANDOFF_WORK)/fle_slice \
                     FLE_TYPICAL_BLOCK_LIBS='$(FLE_MACRO_LIBS)'
HANDOFF_TOP_ORFS = $(TOP_DETAIL) WORK_HOME=$(HANDOFF_WORK)/fle/orfs FLE_WORK=$(HANDOFF_WORK)/fle \
                   FLE_TYPICAL_BLOCK_LIBS=$(SLICE)/abstract/fle_slice_typical.lib

# $(call handoff_level,orfs,level,final database,constraints,modes,hand-off folder)
define handoff_level
$(6)/$(2).v: $(dir $(3))$(2).gds $(call fle_stamp,handoff)
	mkdir -p $$(@D) $(HANDOFF_WORK)/$(2)
	$$(call fle_run,$(1),handoff/netlist.tcl,netlist,FLE_DB=$(3) FLE_NETLIST=$$@ \
	  FLE_NETLIST_PHYSICAL=$(6)/$(2)_physical.v)

$(6)/$(2)_physical.v: $(6)/$(2).v

$(6)/$(2)_%.sdc: $(dir $(3))$(2).gds $(call fle_stamp,handoff)
	mkdir -p $$(@D) $(HANDOFF_WORK)/$(2)
	$$(call fle_run,$(1),handoff/mode_sdc.tcl,sdc_$$*,FLE_DB=$(3) FLE_SDC=$(4) FLE_MODE=$$* FLE_MODE_SDC=$$@)

$(6)/clock_insertion.txt: $(dir $(3))$(2).gds $(call fle_stamp,handoff)
	mkdir -p $$(@D) $(HANDOFF_WORK)/$(2)
	$$(call fle_run,$(1),handoff/clock_insertion.tcl,clock_insertion,FLE_DB=$(3) FLE_SDC=$(4) \
	  FLE_INSERTION=$(HANDOFF_WORK)/$(2)/clock_insertion.record) > $(HANDOFF_WORK)/$(2)/clock_insertion.log
	sed -n '/^corner  *clock/,$$$$p' $(HANDOFF_WORK)/$(2)/clock_insertion.log | tee $$@
	cp $(HANDOFF_WORK)/$(2)/clock_insertion.record $(6)/clock_insertion.record

# LEF and Liberty in a fresh session, the block timed against its own budgets
$(HANDOFF_WORK)/$(2)/read_views_%.pass: $(6)/$(2).lef $(6)/$(2)_%.lib $(6)/clock_insertion.txt $(call fle_stamp,handoff-read)
	rm -f $$@
	$$(call fle_run,$(1),handoff/read_views.tcl,read_views_$$*,FLE_CELL=$(2) FLE_CORNER=$$* FLE_LEF=$(6)/$(2).lef \
	  FLE_LIB=$(6)/$(2)_$$*.lib FLE_SDC=$(4) FLE_INSERTION=$(6)/clock_insertion.record) > $$(@:.pass=.log) || \
	  (grep -i "error" $$(@:.pass=.log) | head -n 5; exit 1)
	grep "^read-back" $$(@:.pass=.log) | tee $$@

# each corner's SPEF against the final netlist
$(HANDOFF_WORK)/$(2)/read_spef_%.pass: $(6)/$(2).v $(6)/$(2)_%.spef $(call fle_stamp,handoff-read)
	rm -f $$@
	$$(call fle_run,$(1),handoff/read_spef.tcl,read_spef_$$*,FLE_CELL=$(2) FLE_CORNER=$$* FLE_NETLIST=$(6)/$(2).v \
	  FLE_SPEF=$(6)/$(2)_$$*.spef) > $$(@:.pass=.log) || \
	  (grep -i "error" $$(@:.pass=.log) | head -n 5; exit 1)
	grep "^read-back" $$(@:.pass=.log) | tee $$@
endef

$(eval $(call handoff_level,$(HANDOFF_SLICE_ORFS),fle_slice,$(SLICE)/final/fle_slice.odb,$(SLICE_SDC),$(SLICE_MODES),$(HANDOFF_SLICE)))
$(eval $(call handoff_level,$(HANDOFF_TOP_ORFS),fle,$(TOP)/final/fle.odb,$(TOP_SDC),$(TOP_MODES),$(HANDOFF_TOP)))

# The top's Liberty, SPEF and blocked abstract, one corner a session. The slice's come from
# its own abstract (slice-abstract), which the top was laid out and signed off with.
$(HANDOFF_TOP)/fle_%.lib: $(TOP)/final/fle.gds $(SLICE_VIEWS) $(call fle_stamp,handoff)
	mkdir -p $(@D) $(HANDOFF_WORK)/fle
	$(call fle_run,$(HANDOFF_TOP_ORFS),handoff/views.tcl,views_$*,FLE_CORNER=$* FLE_DB=$(TOP)/final/fle.odb \
	  FLE_SDC=$(TOP_SDC) FLE_VIEW=$(@D)/fle_$* FLE_RESETS="rst_n trst_n")

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF_TOP)/fle_$(corner).spef: $(HANDOFF_TOP)/fle_$(corner).lib))
$(HANDOFF_WORK)/fle/blocked.lef: $(HANDOFF_TOP)/fle_slow.lib

# Each read-back must fail on a damaged view: a Liberty cut in half, a LEF without the
# pin key_valid[0], a SPEF cut in half and one without its first net. The target fails
# if any read-back passes.
HANDOFF_NEGATIVE = $(HANDOFF_WORK)/negative
handoff-negative: $(HANDOFF_TOP)/fle.lef $(HANDOFF_TOP)/fle_slow.lib $(HANDOFF_TOP)/fle.v $(HANDOFF_TOP)/fle_slow.spef \
                  $(HANDOFF_TOP)/clock_insertion.txt
	rm -rf $(HANDOFF_NEGATIVE) && mkdir -p $(HANDOFF_NEGATIVE)
	head -c $$(($$(stat -c %s $(HANDOFF_TOP)/fle_slow.lib) / 2)) $(HANDOFF_TOP)/fle_slow.lib > $(HANDOFF_NEGATIVE)/fle_slow.lib
	awk '/^  PIN key_valid\[0\]$$/ {skip = 1} !skip {print} /^  END key_valid\[0\]$$/ {skip = 0}' \
	  $(HANDOFF_TOP)/fle.lef > $(HANDOFF_NEGATIVE)/fle.lef
	! cmp -s $(HANDOFF_TOP)/fle.lef $(HANDOFF_NEGATIVE)/fle.lef
	head -c $$(($$(stat -c %s $(HANDOFF_TOP)/fle_slow.spef) / 2)) $(HANDOFF_TOP)/fle_slow.spef > $(HANDOFF_NEGATIVE)/fle_cut.spef
	awk '/^\*D_NET/ && !done {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; done = 1}' \
	  $(HANDOFF_TOP)/fle_slow.spef > $(HANDOFF_NEGATIVE)/fle_short.spef
	! cmp -s $(HANDOFF_TOP)/fle_slow.spef $(HANDOFF_NEGATIVE)/fle_short.spef
	status=0; \
	for case in "Liberty cut in half:$(HANDOFF_TOP)/fle.lef:$(HANDOFF_NEGATIVE)/fle_slow.lib" \
	            "LEF without key_valid[0]:$(HANDOFF_NEGATIVE)/fle.lef:$(HANDOFF_TOP)/fle_slow.lib"; do \
	  name=$${case%%:*}; files=$${case#*:}; \
	  if $(call fle_run,$(HANDOFF_TOP_ORFS),handoff/read_views.tcl,negative_views,FLE_CELL=fle FLE_CORNER=slow \
	       FLE_LEF=$${files%%:*} FLE_LIB=$${files#*:} FLE_SDC=$(TOP_SDC) FLE_INSERTION=$(HANDOFF_TOP)/clock_insertion.record \
	       FLE_WORK=$(HANDOFF_NEGATIVE)) > $(HANDOFF_NEGATIVE)/views.log 2>&1; then \
	    echo "FAIL negative: $$name passed the read-back"; status=1; \
	  else \
	    echo "negative: $$name fails the read-back: $$(grep -m 1 -i 'error' $(HANDOFF_NEGATIVE)/views.log)"; \
	  fi; \
	done; \
	for case in "SPEF cut in half:fle_cut.spef" "SPEF without its first net:fle_short.spef"; do \
	  name=$${case%%:*}; \
	  if $(call fle_run,$(HANDOFF_TOP_ORFS),handoff/read_spef.tcl,negative_spef,FLE_CELL=fle FLE_CORNER=slow \
	       FLE_NETLIST=$(HANDOFF_TOP)/fle.v FLE_SPEF=$(HANDOFF_NEGATIVE)/$${case#*:}) > $(HANDOFF_NEGATIVE)/spef.log 2>&1; then \
	    echo "FAIL negative: $$name passed the read-back"; status=1; \
	  else \
	    echo "negative: $$name fails the read-back: $$(grep -m 1 -i 'error' $(HANDOFF_NEGATIVE)/spef.log)"; \
	  fi; \
	done; \
	exit $$status

# hand-off views and files of both levels, for chip integration and the chip's test team

include $(FLE_ROOT)/tools/handoff.mk

HANDOFF_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
# the kit's layer names, for the GDS read-back's report
HANDOFF_LAYER_NAMES = $(FLE_ASAP7)/KLayout/asap7.lyp

HANDOFF_SLICE_VIEWS = $(HANDOFF_SLICE)/fle_slice.gds $(HANDOFF_SLICE)/fle_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/fle_slice_$(corner).lib $(HANDOFF_SLICE)/fle_slice_$(corner).spef) \
  $(HANDOFF_SLICE)/fle_slice.v $(HANDOFF_SLICE)/fle_slice_physical.v \
  $(foreach mode,$(SLICE_MODES),$(HANDOFF_SLICE)/fle_slice_$(mode).sdc) \
  $(HANDOFF_SLICE)/clock_insertion.txt $(HANDOFF_SLICE)/scan_chains.txt
HANDOFF_TOP_VIEWS = $(HANDOFF_TOP)/fle.gds $(HANDOFF_TOP)/fle.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/fle_$(corner).lib $(HANDOFF_TOP)/fle_$(corner).spef) \
  $(HANDOFF_TOP)/fle.v $(HANDOFF_TOP)/fle_physical.v \
  $(foreach mode,$(TOP_MODES),$(HANDOFF_TOP)/fle_$(mode).sdc) \
  $(HANDOFF_TOP)/clock_insertion.txt $(HANDOFF_TOP)/scan_chains.txt $(HANDOFF_TOP)/pins_south.txt
HANDOFF_READ_BACK = $(foreach level,fle_slice fle,$(HANDOFF_WORK)/$(level)/read_gds.pass \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(level)/read_views_$(corner).pass \
    $(HANDOFF_WORK)/$(level)/read_spef_$(corner).pass))

.PHONY: handoff handoff-negative

handoff: $(HANDOFF_SLICE_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_READ_BACK)
	cat $(HANDOFF_READ_BACK)

# GDS as the layout writes it
$(HANDOFF_SLICE)/fle_slice.gds: $(SLICE)/final/fle_slice.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/fle.gds: $(TOP)/final/fle.gds
	mkdir -p $(@D)
	cp $< $@

# The slice's timing views and wires are those of its abstract, which the top was laid out
# and signed off with. The abstracts block every layer over the block, so both LEFs are
# opened at the pins as the top's layout opens the slice's.
$(HANDOFF_SLICE)/fle_slice_%.lib: $(SLICE)/abstract/fle_slice_%.lib
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SLICE)/fle_slice_%.spef: $(SLICE)/abstract/fle_slice_%.lib
	mkdir -p $(@D)
	cp $(SLICE)/abstract/fle_slice_$*.spef $@

$(HANDOFF_SLICE)/fle_slice.lef: $(SLICE)/abstract/fle_slice_slow.lef $(FLE_FLOW)/fle/slice_lef.py
	mkdir -p $(@D)
	$(FLE_PYTHON) $(FLE_FLOW)/fle/slice_lef.py $< $@

$(HANDOFF_TOP)/fle.lef: $(HANDOFF_WORK)/fle/blocked.lef $(FLE_FLOW)/fle/slice_lef.py
	$(FLE_PYTHON) $(FLE_FLOW)/fle/slice_lef.py $< $@

# the GDS's top cell against the LEF's macro, and every shape of both within the outline
define handoff_gds
$(HANDOFF_WORK)/$(1)/read_gds.pass: $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(FLE_ROOT)/scripts/check_gds_lef.py
	mkdir -p $$(@D)
	rm -f $$@
	$(HANDOFF_PYTHON) $(FLE_ROOT)/scripts/check_gds_lef.py $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef \
	  --layer-names $(HANDOFF_LAYER_NAMES) > $$@.new || (cat $$@.new; exit 1)
	cat $$@.new
	mv $$@.new $$@
endef
$(foreach level,fle_slice fle,$(eval $(call handoff_gds,$(level))))

# pin orders of the long edges, for the parser and the action stage, and the west edge
$(HANDOFF_TOP)/pins_south.txt: $(TOP)/final/fle.gds $(FLE_ROOT)/scripts/pin_orders.py
	mkdir -p $(@D)
	$(FLE_PYTHON) $(FLE_ROOT)/scripts/pin_orders.py $(TOP)/final/fle.def --out $(@D)

# Scan chains traced in the final netlists, against the flow's chain definitions: the
# slice's from its placement, the top's after its clock tree, which adds lockup latches.
HANDOFF_CHAINS = $(FLE_PYTHON) $(FLE_ROOT)/scripts/gatesim_chains.py

$(HANDOFF_SLICE)/scan_chains.txt: $(SLICE)/final/fle_slice.gds $(FLE_ROOT)/scripts/gatesim_chains.py $(GATESIM_CELL_LIST)
	mkdir -p $(@D)
	$(HANDOFF_CHAINS) --chains $(SLICE)/final/scan_chains.txt --netlist $(SLICE)/final/fle_slice.v \
	  --write $@ $$(sed 's/^-v/--cells/' $(GATESIM_CELL_LIST))

$(HANDOFF_TOP)/scan_chains.txt: $(TOP)/final/fle.gds $(SLICE)/final/fle_slice.gds $(FLE_ROOT)/scripts/gatesim_chains.py \
                                $(GATESIM_CELL_LIST)
	mkdir -p $(@D)
	$(HANDOFF_CHAINS) --chains $(TOP)/final/scan_chains.txt --slice-chains $(SLICE)/final/scan_chains.txt \
	  --netlist $(TOP)/final/fle.v --netlist $(SLICE)/final/fle_slice.v \
	  --write $@ $$(sed 's/^-v/--cells/' $(GATESIM_CELL_LIST))

# Negative cases of the checks here: a GDS cut in half, a GDS with one M5 box reaching 23 nm
# past the south edge (as release 1.0's straps did), and the pin orders of a DEF whose
# key_header[0] was moved to the north edge.
handoff-negative: handoff-negative-files

.PHONY: handoff-negative-files
handoff-negative-files: $(HANDOFF_TOP)/fle.gds $(HANDOFF_TOP)/fle.lef $(TOP)/final/fle.gds
	rm -rf $(HANDOFF_WORK)/negative_files && mkdir -p $(HANDOFF_WORK)/negative_files
	head -c $$(($$(stat -c %s $(HANDOFF_TOP)/fle.gds) / 2)) $(HANDOFF_TOP)/fle.gds > $(HANDOFF_WORK)/negative_files/fle.gds
	awk '{print} /^END PINS/ {exit}' $(TOP)/final/fle.def | \
	  awk '/^    - key_header\[0\] / {moved = 1} moved && /PLACED|FIXED/ {sub(/\( [0-9]+ [0-9]+ \)/, "( 500000 173838 )"); moved = 0} {print}' \
	  > $(HANDOFF_WORK)/negative_files/fle.def
	grep -A 4 '^    - key_header\[0\] ' $(HANDOFF_WORK)/negative_files/fle.def | grep -q '( 500000 173838 )'
	$(HANDOFF_PYTHON) $(FLE_ROOT)/scripts/gds_add_box.py $(HANDOFF_TOP)/fle.gds $(HANDOFF_WORK)/negative_files/fle_past.gds \
	  --layer 50/0 --box 100.0 -0.023 100.12 1.0
	status=0; \
	if $(HANDOFF_PYTHON) $(FLE_ROOT)/scripts/check_gds_lef.py $(HANDOFF_WORK)/negative_files/fle_past.gds $(HANDOFF_TOP)/fle.lef \
	     --layer-names $(HANDOFF_LAYER_NAMES) > $(HANDOFF_WORK)/negative_files/past.log 2>&1; then \
	  echo "FAIL negative: an M5 box 23 nm past the south edge passed the read-back"; status=1; \
	elif ! grep -q "M5 drawing (50/0) reaches 23 nm past the south edge" $(HANDOFF_WORK)/negative_files/past.log; then \
	  echo "FAIL negative: the read-back failed without naming the M5 box past the south edge"; status=1; \
	else \
	  echo "negative: an M5 box past the south edge fails the read-back: $$(grep -m 1 'past the' $(HANDOFF_WORK)/negative_files/past.log)"; \
	fi; \
	if $(HANDOFF_PYTHON) $(FLE_ROOT)/scripts/check_gds_lef.py $(HANDOFF_WORK)/negative_files/fle.gds $(HANDOFF_TOP)/fle.lef \
	     > $(HANDOFF_WORK)/negative_files/gds.log 2>&1; then \
	  echo "FAIL negative: GDS cut in half passed the read-back"; status=1; \
	else \
	  echo "negative: GDS cut in half fails the read-back: $$(grep -m 1 FAIL $(HANDOFF_WORK)/negative_files/gds.log)"; \
	fi; \
	if $(FLE_PYTHON) $(FLE_ROOT)/scripts/pin_orders.py $(HANDOFF_WORK)/negative_files/fle.def \
	     --out $(HANDOFF_WORK)/negative_files/pins > $(HANDOFF_WORK)/negative_files/pins.log 2>&1; then \
	  echo "FAIL negative: key_header[0] on the north edge passed the pin orders"; status=1; \
	else \
	  echo "negative: key_header[0] on the north edge fails the pin orders: $$(head -n 1 $(HANDOFF_WORK)/negative_files/pins.log)"; \
	fi; \
	exit $$status

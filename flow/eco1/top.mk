# ECO 1 at the top: release 1.1's top layout (run T8) as it stands, with the changed slice in
# its eight places. Only the GDS is written again, with the slice's new GDS merged in.
TOP_ECO1 = $(FLE_BUILD)/fle_eco1
TOP_ECO1_DETAIL = $(TOP_DETAIL) WORK_HOME=$(TOP_ECO1)/orfs ADDITIONAL_GDS=$(SLICE_ECO1)/final/fle_slice.gds
TOP_ECO1_RESULTS = $(TOP_ECO1)/orfs/results/asap7/fle/base

.PHONY: top-eco1-final
top-eco1-final: $(TOP_ECO1)/final/fle.gds

$(TOP_ECO1)/final/fle.gds: $(TOP)/final/fle.gds $(SLICE_ECO1)/final/fle_slice.gds $(SLICE_ECO1_VIEWS)
	mkdir -p $(@D) $(TOP_ECO1_RESULTS) $(TOP_ECO1)/orfs/logs/asap7/fle/base
	cp $(foreach file,fle.odb fle.def fle.v fle.sdc scan_chains.txt,$(TOP)/final/$(file)) $(@D)/
	cp $(TOP)/final/fle.def $(TOP_ECO1_RESULTS)/6_final.def
	cp $(TOP)/final/fle.odb $(TOP_ECO1_RESULTS)/6_final.odb
	$(TOP_ECO1_DETAIL) do-gds
	cp $(TOP_ECO1_RESULTS)/6_final.gds $@

# The hand-off views of both levels written again from the ECO's databases, by the release's
# own rules with the levels' folders pointed at the ECO's. The final files are taken as they
# stand (-o), so that none of release 1.1's stages is run on them.
.PHONY: handoff-eco1
handoff-eco1: $(TOP_ECO1)/final/fle.gds
	$(MAKE) --no-print-directory SLICE=$(SLICE_ECO1) TOP=$(TOP_ECO1) HANDOFF=$(FLE_BUILD)/handoff_eco1 \
	  $(foreach file,$(SLICE_ECO1)/final/fle_slice.gds $(TOP_ECO1)/final/fle.gds $(SLICE_ECO1_VIEWS),-o $(file)) handoff

# Delays of release 1.2's final netlists for the timed scan runs: sign-off's parasitics of
# each level, the kit's Liberty of one corner and the shift mode's constraints, in one timer
# session a level and corner (flow/write_sdf.tcl). The block's file covers its eight slices,
# whose wires come from the slice's own sign-off. The delays are the timer's own, without the
# constraints' derates.
FLE_SDF ?= $(FLE_BUILD)/sdf
FLE_SDF_CORNERS ?= SS FF
FLE_SDF_THREADS ?= 4
FLE_SDF_SLICE_SIGNOFF ?= $(FLE_BUILD)/signoff/fle_slice_eco1
FLE_SDF_TOP_SIGNOFF ?= $(FLE_BUILD)/signoff/fle_eco1
FLE_SDF_SLICE_NETLIST ?= $(FLE_BUILD)/fle_slice_eco1/final/fle_slice.v
FLE_SDF_TOP_NETLIST ?= $(FLE_BUILD)/fle_eco1/final/fle.v
FLE_SDF_TOOL = $(FLE_PYTHON) $(FLE_ROOT)/scripts/skew_sinks.py
sdf_role = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

# $(call fle_sdf_run,cell,netlists,spef,slice spef,configuration,corner)
define fle_sdf_run
out=$(FLE_SDF)/$(1)_$(6).sdf; log=$(FLE_SDF)/$(1)_$(6).log; \
mkdir -p $(FLE_SDF) && rm -f $$out && : > $$log && \
libraries=$$($(FLE_SDF_TOOL) libraries --platform $(FLE_ASAP7) --corner $(6) --work $(FLE_SDF) 2>> $$log) && \
sdc=$$($(FLE_SDF_TOOL) sdc --configuration $(5) --root $(FLE_ROOT) --mode shift 2>> $$log) && \
FLE_SDF_LIBERTY="$$libraries" FLE_SDF_NETLISTS="$(2)" FLE_SDF_CELL=$(1) FLE_SDF_SPEF=$(3) \
  FLE_SDF_SLICE_SPEF=$(4) FLE_SDF_MODE=shift FLE_SDF_CORNER=$(6) FLE_SDF_ROLE=$(call sdf_role,$(6)) \
  FLE_SDF_SDC=$$sdc FLE_SDF_OUT=$$out \
  sta -threads $(FLE_SDF_THREADS) -exit $(FLE_ROOT)/flow/write_sdf.tcl >> $$log 2>&1 && \
grep -E '^write_sdf: ' $$log && test -s $$out
endef

# every level and corner is written, and any failure fails the target
.PHONY: sdf
sdf:
	@status=0; \
	$(foreach corner,$(FLE_SDF_CORNERS),\
	  ( $(call fle_sdf_run,fle_slice,$(FLE_SDF_SLICE_NETLIST),$(FLE_SDF_SLICE_SIGNOFF)/parasitics/$(corner).spef,,$(FLE_ROOT)/signoff/fle_slice_eco1.toml,$(corner)) ) || \
	    { echo "FAIL  sdf: fle_slice at $(corner), see $(FLE_SDF)/fle_slice_$(corner).log"; status=1; }; \
	  ( $(call fle_sdf_run,fle,$(FLE_SDF_SLICE_NETLIST) $(FLE_SDF_TOP_NETLIST),$(FLE_SDF_TOP_SIGNOFF)/parasitics/$(corner).spef,$(FLE_SDF_SLICE_SIGNOFF)/parasitics/$(corner).spef,$(FLE_ROOT)/signoff/fle_eco1.toml,$(corner)) ) || \
	    { echo "FAIL  sdf: fle at $(corner), see $(FLE_SDF)/fle_$(corner).log"; status=1; }; ) \
	exit $$status

# the delays, the timed runs and their negative runs, each run whatever the others gave
.PHONY: timed-shift
timed-shift:
	@status=0; \
	$(MAKE) --no-print-directory sdf || status=1; \
	if [ $$status -eq 0 ]; then $(MAKE) --no-print-directory gatesim-timed || status=1; fi; \
	$(MAKE) --no-print-directory gatesim-timed-negative || status=1; \
	exit $$status

# the project's own checks of both final layouts, from each level's sign-off output
FLE_SIGNOFF_SLICE ?= $(FLE_BUILD)/signoff/fle_slice
FLE_SIGNOFF_TOP ?= $(FLE_BUILD)/signoff/fle
FLE_CHAINS_SLICE ?= $(FLE_BUILD)/fle_slice/final/scan_chains.txt
FLE_CHAINS_TOP ?= $(FLE_BUILD)/fle/place/scan_chains.txt
FLE_OWN_CHECKS ?= $(FLE_BUILD)/own_checks
FLE_CHECK_JOBS ?= 4

# OpenSTA times an output delay's reference pin as sign-off does. $(FLE_PNR_EXE) runs the
# same script about ten times faster, but takes the reference pin's early arrival for
# setup, 28 ps from sign-off on the slice's output ports, so its calibration fails.
FLE_CHECK_TIMER ?= sta

FLE_CHECK = $(FLE_PYTHON) $(FLE_ROOT)/scripts/check_layout.py --root $(FLE_ROOT) --platform $(FLE_ASAP7) \
  --timer $(FLE_CHECK_TIMER) --jobs $(FLE_CHECK_JOBS) \
  --slice-signoff $(FLE_SIGNOFF_SLICE) --slice-chains $(FLE_CHAINS_SLICE) \
  --slice-floorplan $(SLICE)/floorplan/fle_slice.def --slice-route $(SLICE)/route/fle_slice.def

FLE_CHECK_SLICE_CONFIG ?= $(FLE_ROOT)/signoff/fle_slice.toml
FLE_CHECK_TOP_CONFIG ?= $(FLE_ROOT)/signoff/fle.toml
FLE_CHECK_SLICE_RUN = $(FLE_CHECK) slice --configuration $(FLE_CHECK_SLICE_CONFIG) --work $(FLE_OWN_CHECKS)/fle_slice
FLE_CHECK_TOP_RUN = $(FLE_CHECK) top --configuration $(FLE_CHECK_TOP_CONFIG) --work $(FLE_OWN_CHECKS)/fle \
  --top-signoff $(FLE_SIGNOFF_TOP) --top-chains $(FLE_CHAINS_TOP)

.PHONY: own-checks own-checks-slice own-checks-top own-checks-eco1

own-checks-slice:
	$(FLE_CHECK_SLICE_RUN)

own-checks-top:
	$(FLE_CHECK_TOP_RUN)

# both levels run, and either one's failure fails the target
own-checks:
	$(FLE_CHECK_SLICE_RUN); slice=$$?; \
	$(FLE_CHECK_TOP_RUN); top=$$?; \
	test $$slice -eq 0 && test $$top -eq 0

# The same checks on release 1.2's levels (ECO 1), from their own sign-off runs; the route DEF
# stays release 1.1's, so that the ECO's cells are told apart in the utilization figure.
# Sign-off's [frozen] of the block starts from T8's netlist, since it takes no start equal
# to the final layout, so the block's DEF is held to T8's here.
own-checks-eco1:
	@status=0; \
	if cmp -s $(FLE_BUILD)/fle/final/fle.def $(FLE_BUILD)/fle_eco1/final/fle.def; then \
	  echo "PASS  frozen/top: the block's final DEF is release 1.1's byte for byte"; \
	else \
	  echo "FAIL  frozen/top: the block's final DEF differs from release 1.1's"; status=1; \
	fi; \
	$(MAKE) --no-print-directory own-checks FLE_CHECK_SLICE_CONFIG=$(FLE_ROOT)/signoff/fle_slice_eco1.toml \
	  FLE_CHECK_TOP_CONFIG=$(FLE_ROOT)/signoff/fle_eco1.toml FLE_SIGNOFF_SLICE=$(FLE_BUILD)/signoff/fle_slice_eco1 \
	  FLE_SIGNOFF_TOP=$(FLE_BUILD)/signoff/fle_eco1 FLE_CHAINS_SLICE=$(FLE_BUILD)/fle_slice_eco1/final/scan_chains.txt \
	  FLE_OWN_CHECKS=$(FLE_BUILD)/own_checks_eco1 || status=1; \
	exit $$status

# The core clock's arrival at every sink, flat over the block, in release 1.1 and 1.2 at each
# corner (scripts/skew_sinks.tcl), from the inputs the own check's flat session reads in func:
# its Liberty files and clock gate copies, its SDC and both levels' sign-off netlists and
# parasitics. One timer session at a time, about 4.5 GB each; any session's failure fails the
# target. scripts/skew_sinks.py compare sets a corner's two releases side by side.
FLE_SKEW_SINKS ?= $(FLE_BUILD)/skew_sinks
FLE_SKEW_CORNERS ?= SS TT FF
FLE_SKEW_THREADS ?= 4
FLE_SKEW = $(FLE_PYTHON) $(FLE_ROOT)/scripts/skew_sinks.py
skew_role = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

# $(call skew_sinks_run,release,slice sign-off,top sign-off,configuration,corner)
define skew_sinks_run
out=$(FLE_SKEW_SINKS)/$(1)/$(5).csv; log=$(FLE_SKEW_SINKS)/$(1)/$(5).log; \
mkdir -p $(FLE_SKEW_SINKS)/$(1) && rm -f $$out $$out.tree.csv && : > $$log && \
libraries=$$($(FLE_SKEW) libraries --platform $(FLE_ASAP7) --corner $(5) --work $(FLE_SKEW_SINKS) 2>> $$log) && \
sdc=$$($(FLE_SKEW) sdc --configuration $(4) --root $(FLE_ROOT) --mode func 2>> $$log) && \
echo "skew sinks: release $(1) at $(5)" && \
FLE_CHECK_MODE=func FLE_CHECK_CORNER=$(5) FLE_CHECK_ROLE=$(call skew_role,$(5)) FLE_CHECK_LIBERTY="$$libraries" \
  FLE_CHECK_MACROS="$(notdir $(basename $(FLE_MACRO_LIBS)))" FLE_CHECK_SDC=$$sdc \
  FLE_CHECK_SLICE_NETLIST=$(2)/layout/final.v FLE_CHECK_SLICE_SPEF=$(2)/parasitics/$(5).spef \
  FLE_CHECK_TOP_NETLIST=$(3)/layout/final.v FLE_CHECK_TOP_SPEF=$(3)/parasitics/$(5).spef FLE_SKEW_OUT=$$out \
  sta -threads $(FLE_SKEW_THREADS) -exit $(FLE_ROOT)/scripts/skew_sinks.tcl >> $$log 2>&1 && \
test -s $$out
endef

.PHONY: skew-sinks
skew-sinks:
	@status=0; \
	$(foreach corner,$(FLE_SKEW_CORNERS),\
	  ( $(call skew_sinks_run,1.1,$(FLE_SIGNOFF_SLICE),$(FLE_SIGNOFF_TOP),$(FLE_CHECK_TOP_CONFIG),$(corner)) ) || \
	    { echo "FAIL  skew sinks: release 1.1 at $(corner), see $(FLE_SKEW_SINKS)/1.1/$(corner).log"; status=1; }; \
	  ( $(call skew_sinks_run,1.2,$(FLE_BUILD)/signoff/fle_slice_eco1,$(FLE_BUILD)/signoff/fle_eco1,$(FLE_ROOT)/signoff/fle_eco1.toml,$(corner)) ) || \
	    { echo "FAIL  skew sinks: release 1.2 at $(corner), see $(FLE_SKEW_SINKS)/1.2/$(corner).log"; status=1; }; ) \
	exit $$status

# The slice's clock nets in release 1.1 against 1.2 at SS, from both sign-off SPEFs and final
# DEFs: capacitance by neighbour kind and which nets' routed wires changed. Reads the SS clock
# tree table that make skew-sinks writes.
.PHONY: skew-clock-nets
skew-clock-nets:
	$(FLE_SKEW) nets --tree $(FLE_SKEW_SINKS)/1.2/SS.csv.tree.csv \
	  --before-spef $(FLE_BUILD)/signoff/fle_slice/parasitics/SS.spef --after-spef $(FLE_BUILD)/signoff/fle_slice_eco1/parasitics/SS.spef \
	  --before-def $(FLE_BUILD)/fle_slice/final/fle_slice.def --after-def $(FLE_BUILD)/fle_slice_eco1/final/fle_slice.def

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

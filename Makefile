FLE_ROOT := $(CURDIR)
PYTHON ?= python3
SIGNOFF ?= signoff
FLE_CORES ?= 8

include flow/flow.mk
include flow/eco1/source.mk
include flow/eco1/slice.mk
include flow/eco1/top.mk
include flow/checks.mk
include flow/signoff.mk
include flow/port_timing.mk
include flow/sdf.mk
include tools/gatesim.mk
include tools/probe.mk
include flow/handoff/handoff.mk

LEVELS = fle_slice fle
CI = $(FLE_BUILD)/ci

.PHONY: test lane-top lane-slice lane-layout lane-eco1 model-test cases bench early targets ci-flow pictures help signoff

help:
	@echo "make test         the checks that CI runs"
	@echo "make bench        sign-off's design and bench checks at both levels"
	@echo "make slice-place  the slice through placement, then top-place for the block"
	@echo "make signoff      every level to GDS, ECO 1 included, sign-off of each, then the project's own checks"
	@echo "make eco1         release 1.2: the patched copy, the ECO on the routed slice, the block, hand-off views"
	@echo "make handoff      views of both levels for chip integration and test, each read back"
	@echo "make timed-shift  the scan shift through release 1.2's final netlists with sign-off's delays"
	@echo "make port-timing  the flow's timer against sign-off on port paths of release 1.2"
	@echo "make skew-sinks   the core clock's arrival at every sink, releases 1.1 and 1.2"

# three lanes side by side: each level's function checks, and the layout checks
test:
	$(MAKE) --no-print-directory -j 4 lane-top lane-slice lane-layout lane-eco1

lane-top: model-test
	$(SIGNOFF) run signoff/fle.toml --only lock,design,bench,coverage,mutants -j 6 --out $(CI)/function_fle

lane-slice: model-test
	$(SIGNOFF) run signoff/fle_slice.toml --only lock,design,bench,coverage,mutants -j 3 --out $(CI)/function_fle_slice

lane-layout: ci-flow early targets

# release 1.2's levels: the lock, the patched copy's design description and its bench
lane-eco1: eco1-source
	$(SIGNOFF) run signoff/fle_slice_eco1.toml --only lock,design,bench -j 2 --out $(CI)/function_fle_slice_eco1
	$(SIGNOFF) run signoff/fle_eco1.toml --only lock,design,bench -j 2 --out $(CI)/function_fle_eco1

# Every level to GDS: release 1.1's slice and block, then release 1.2's change (ECO 1) on
# them; then sign-off of the four levels, the project's own checks of each release and the
# gate-level runs on release 1.2's final netlists, without delays and, for the timed shift
# runs, with the delays of the sign-off parasitics, side by side as memory and cores allow
# (flow/signoff.mk). Every part runs, and any failure fails the target. SIGNOFF_FLAGS=--record
# writes the figures to runs/signoff.csv. Release 1.1's own gate-level runs stay under make
# gatesim, where its scan capture still reads unknown bits.
.PHONY: eco1
eco1: slice-eco1-final slice-eco1-abstract top-eco1-final handoff-eco1

signoff: slice-abstract top-final handoff eco1
	rm -f $(FLE_MEMORY)/runs.jsonl
	status=0; \
	$(MAKE) --no-print-directory -j 8 -k signoff-runs || status=1; \
	$(FLE_PYTHON) scripts/memory_gate.py --summary $(FLE_MEMORY)/runs.jsonl || status=1; \
	exit $$status

# reference model
model-test:
	$(PYTHON) model/fle_model.py --self-test

cases:
	$(PYTHON) model/gen_cases.py --seed 1 --out tests/cases

# sign-off's function checks, each level in its own folder
bench:
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml --only lock,design,bench --out $(CI)/bench_$(level) &&) true

# the slice through placement with the flow's own stage checks, then its equivalence to the RTL
ci-flow: slice-ci

# constraints and taps on the placed slice, and on the top's netlist with the placed slice's views
early: slice-place top-synth
	$(SIGNOFF) run signoff/fle_slice.toml --early $(SLICE)/place/fle_slice.def --out $(CI)/early_fle_slice
	$(SIGNOFF) run signoff/fle.toml --early $(TOP)/synth/fle.v -D slice_views=build/fle_slice/abstract_place \
	  --out $(CI)/early_fle

# floorplan and scan targets on the placed slice
targets: slice-place
	$(PYTHON) scripts/check_targets.py --level slice --def $(SLICE)/place/fle_slice.def --settings flow/fle_slice/config.mk

# layout pictures for the README and the documents: the flow's own, scaled, and plans
# of both final layouts drawn without the grid and the routing
TOP_PLAN_LEFS = $(SLICE)/abstract/fle_slice_slow.lef $(FLE_MACRO_LEFS)
pictures:
	mkdir -p doc/images
	convert $(TOP)/final/layout.png -resize 900x doc/images/fle_routed.png
	convert $(SLICE)/final/layout.png -resize 360x doc/images/fle_slice_routed.png
	convert $(SLICE_ECO1)/final/layout.png -resize 360x doc/images/fle_slice_eco1_routed.png
	$(call fle_plan_picture,$(TOP)/final/fle.def,doc/images/fle_floorplan.png,$(TOP_PLAN_LEFS),1200,$(SLICE)/final/fle_slice.def)
	$(call fle_plan_picture,$(SLICE)/final/fle_slice.def,doc/images/fle_slice_floorplan.png,$(FLE_MACRO_LEFS),360)
	FLE_HIGHLIGHT='eco1_*' $(call fle_plan_picture,$(SLICE_ECO1)/final/fle_slice.def,doc/images/fle_slice_eco1_floorplan.png,$(FLE_MACRO_LEFS),600)

# Sign-off of every level, and the project's own checks, scheduled by memory and cores.
#
# Each run goes through scripts/memory_gate.py with the peak memory that it was measured at
# (run M1) and the cores that it is given. A run starts only while the memory in use, what
# the started runs may still take up to their peaks, and its own peak stay within 85% of the
# machine's memory, and its cores fit beside theirs; until then it waits. Among waiting runs
# that fit, release 1.2's levels, own checks and gate-level runs go first, then release
# 1.1's. Peaks and times go to build/memory/runs.jsonl.
FLE_MEMORY = $(FLE_BUILD)/memory
FLE_GATE = $(FLE_PYTHON) $(FLE_ROOT)/scripts/memory_gate.py --state $(FLE_MEMORY)/gate.json \
  --record $(FLE_MEMORY)/runs.jsonl

# $(call fle_gated,label,need in GiB,cores,priority,command)
fle_gated = mkdir -p $(FLE_MEMORY) && $(FLE_GATE) --label $(1) --need $(2) --cores $(3) --priority $(4) -- $(5)

# Peak memory in GiB and cores of each run. A block's sign-off reads its slice's report for
# power, IR drop and levels, so each block waits for its slice. Run M1 measured whole runs at
# -j 7 at 23.3 GiB for a block and 17.3 for a slice; M3 measured a block's release run at
# -j 7 at 21.1 GiB, and a slice's at -j 3 at up to 13.8 (M1 to M3). A block's drc takes its
# 540 windows one a slot, at 45 to 120 s each, so at -j 3 it took over two hours (M2), and
# 67 minutes at -j 7 (M3). The slices therefore run side by side at -j 6, whose need leaves
# room for the spread seen at -j 3 (11.9 to 13.8 GiB), then the blocks at -j 7 one at a
# time, release 1.2's first, with the own checks (two timer sessions of at most 4.5 GiB
# side by side) and the gate-level runs beside them. The timed shift runs follow release
# 1.2's block: one timer session of up to 4.2 GB a level and corner, then the simulator at
# up to 1.6 GB (run G8).
SIGNOFF_NEED_fle = 24
SIGNOFF_NEED_fle_eco1 = 24
SIGNOFF_NEED_fle_slice = 19
SIGNOFF_NEED_fle_slice_eco1 = 19
OWN_CHECKS_JOBS = 2
OWN_CHECKS_NEED = 12
GATESIM_NEED = 3
TIMED_SHIFT_NEED = 6

SIGNOFF_CORES_fle = 7
SIGNOFF_CORES_fle_eco1 = 7
SIGNOFF_CORES_fle_slice = 6
SIGNOFF_CORES_fle_slice_eco1 = 6

SIGNOFF_FLAGS ?=
SIGNOFF_PRIORITY_fle_slice_eco1 = 1
SIGNOFF_PRIORITY_fle_eco1 = 1
SIGNOFF_PRIORITY_fle_slice = 2
SIGNOFF_PRIORITY_fle = 3
SIGNOFF_RUN = $(call fle_gated,signoff_$(1),$(SIGNOFF_NEED_$(1)),$(SIGNOFF_CORES_$(1)),$(SIGNOFF_PRIORITY_$(1)), \
  sh -c '$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_CORES_$(1)) $(SIGNOFF_FLAGS) > $(FLE_BUILD)/signoff_$(1).log 2>&1'); \
  status=$$?; tail -n 1 $(FLE_BUILD)/signoff_$(1).log; exit $$status

.PHONY: signoff-fle_slice signoff-fle_slice_eco1 signoff-fle signoff-fle_eco1 signoff-slices signoff-blocks \
  signoff-runs own-checks-scheduled own-checks-eco1-scheduled gatesim-eco1-scheduled timed-shift-scheduled
signoff-fle_slice signoff-fle_slice_eco1 signoff-fle signoff-fle_eco1: signoff-%:
	$(call SIGNOFF_RUN,$*)

signoff-slices: signoff-fle_slice signoff-fle_slice_eco1

# each block's run reads its slice's report
signoff-fle: signoff-fle_slice
signoff-fle_eco1: signoff-fle_slice_eco1

signoff-blocks: signoff-fle signoff-fle_eco1

# each release's own checks read both of its levels' sign-off output
own-checks-scheduled: signoff-fle_slice signoff-fle
	$(call fle_gated,own_checks,$(OWN_CHECKS_NEED),$(OWN_CHECKS_JOBS),4,$(MAKE) --no-print-directory own-checks FLE_CHECK_JOBS=$(OWN_CHECKS_JOBS))

own-checks-eco1-scheduled: signoff-fle_slice_eco1 signoff-fle_eco1
	$(call fle_gated,own_checks_eco1,$(OWN_CHECKS_NEED),$(OWN_CHECKS_JOBS),2,$(MAKE) --no-print-directory own-checks-eco1 FLE_CHECK_JOBS=$(OWN_CHECKS_JOBS))

gatesim-eco1-scheduled:
	$(call fle_gated,gatesim_eco1,$(GATESIM_NEED),$(GATESIM_THREADS),2,$(MAKE) --no-print-directory gatesim-eco1)

# the timed shift runs read both release 1.2 levels' sign-off parasitics
timed-shift-scheduled: signoff-fle_slice_eco1 signoff-fle_eco1
	$(call fle_gated,timed_shift,$(TIMED_SHIFT_NEED),$(GATESIM_THREADS),2,$(MAKE) --no-print-directory timed-shift)

signoff-runs: signoff-fle_eco1 signoff-fle_slice_eco1 own-checks-eco1-scheduled gatesim-eco1-scheduled timed-shift-scheduled \
  signoff-fle signoff-fle_slice own-checks-scheduled

Verification run V1
===================

V1 is the testbench and mutant state of commit e036358: twelve bench runs, the reference
model's vectors of ``model/gen_cases.py --seed 1``, and sign-off's function checks at both
levels.

.. list-table::
   :header-rows: 1

   * - Check
     - fle
     - fle_slice
   * - ``signoff run ... --only lock,design,bench``
     - PASS, 16 of 16 items
     - PASS, 15 of 15 items
   * - bench CPU time, twelve runs
     - 21.1 s
     - 25.5 s
   * - mutants, all modules (bar 26 of 30)
     - 29 of 30
     - 28 of 30
   * - mutants, control logic (bar 14 of 20)
     - 19 of 20
     - 18 of 20
   * - faulty-macro run (``tests/run_faulty_macro.py``)
     - PASS
     -

The workload run prints ``lookups_per_kcycle 1000`` and ``latency_cycles 20``. BIST
through the TAP passes on all 80 macros in 5,177 cycles.

Earlier draws left survivors that led to new checks: a BIST run with one busy slice at a
time and an exact start latency for each, BIST with a stuck read-data bit planted in one
macro of every slice (``+fault_macro``), MBIST_STATUS around core and TAP resets with a
non-zero map, a core reset in test mode with lookups in its first cycle, field selects
with every bit written set and clear, and results one bit from 16'hFFFF on every stage
and way.

Survivors that remain, and why no functional test shows them:

- a slice's scan-out lockup latch input, inverted or stuck (``rtl/fle_lockup.sv``). With
  scan_en at 0 the chains carry nothing that the bench observes; scan paths are for the
  shift simulation on the final netlists, which does not exist yet.
- the reset value of a slice's BIST macro select (``rtl/fle_slice_bist.sv``). It lasts
  while the slice is in reset and one edge after, when no lookup or command can reach a
  macro, and the BIST write enable is reset beside it, so only an unused read follows.
- the test-mode input of the reset synchronizer's inverter stuck at 0
  (``rtl/fle_reset_sync.sv``). test_mode still reaches the AOI22's other input, and the
  two differ only while a synchronizer stage is 1 with ``rst_n`` low, which the stage's
  asynchronous clear never allows. A copy of the RTL with the bypass fully off fails the
  test-mode reset check.
- two macro enables stuck on when no read is needed (``rtl/fle_slice_stage.sv``). They
  change power only.

The new checks were seen to fail on copies of the RTL carrying each caught mutant. The
gate-level simulation of these runs belongs to the whole sign-off run and is not part of
V1.

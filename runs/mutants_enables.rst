Verification run V3
===================

V3 answers the two control mutants of the slice's draw that V2 left as survivors, both of
which turn a macro enable on when no access is needed. The RTL is that of the freeze
(commit ecf7741) and the mutant draw is unchanged. The testbench is the committed one
with the check below added.

Survivors
---------

The slice's mutant run before the change (``signoff run signoff/fle_slice.toml --only
lock,design,bench,mutants``) reported:

.. code-block:: text

   survivor 93 (control): rtl/fle_slice_stage.sv:113: 'in_valid | (here & !pending_range_q)'
     stuck at 1 in 'if (bist_select) begin', in the logic of g_stage[3].u_stage.u_exact.enable
   survivor 96 (control): rtl/fle_slice_stage.sv:127: g_stage[4].u_stage.here stuck at 1 in
     'here & pending_range_q', in the logic of g_stage[4].u_stage.u_range.enable
   all: set aside by rule, without proof, and redrawn: 11

Mutant 93 enables stage 3's exact-match macro in every cycle outside BIST, and mutant 96
enables stage 4's range macro in every cycle once that stage's last table command was a
range command. Both add reads only. The contents stay as they were, and the read data
registers that the extra reads reload are used one edge after a read of their own, so no
port shows either mutant. Mutant 11, the same fault at stage 4's exact-match macro pin,
was set aside as an unused read.

Check added
-----------

Each macro model now counts its reads and writes (chip-select high with the write enable
low or high) by slice and stage, in a package of its own beside the model. The testbench
counts the accesses that the traffic it drives allows at each macro:

.. list-table::
   :header-rows: 1

   * - Request
     - Accesses allowed
   * - lookup taken by slice k
     - one read of each of slice k's ten macros
   * - table write (exact-match or range row of stage s)
     - one write of that macro in every slice
   * - table read
     - one read of that macro in slice 0 alone, since slices 1 to 7 drop reads
   * - field-select command, reserved or dropped packet
     - none
   * - completed BIST run
     - 2,560 reads and 2,560 writes of every macro, five of each to every row in each of
       the two backgrounds of March C-

The counts are compared in windows. A window closes at a checkpoint where nothing is in
flight: no key offered, no result or read-back outstanding, every configuration packet
taken and settled, a cascade's latency after the bench's settle bound, 96 cycles after
the release of the last BIST run, and ``key_ready`` high on every slice. The checkpoints
are taken where the runs wait anyway (after a drain, after ``key_ready`` returns from a
reset, before a status read and before a BIST run), so no run's timing changes, and at
the end of each run, which adds a last drain and 100 idle cycles. Every read and write
count of every macro in the window must equal the allowed count. A core reset voids the
window, since it may cut lookups, commands and BIST runs short, and the next checkpoint
only opens a new one. A run fails if a macro model cannot tell its slice and stage, or if
no window was compared.

All twelve runs compare at least two windows, and ``r4_reset`` compares only idle ones. The
end of each run prints the windows and accesses compared, for example
``run workload: macro accesses as allowed in 2 windows, 196480 reads and writes`` and
``run bist_slices: macro accesses as allowed in 2 windows, 3702598 reads and writes``.

Bad-input runs
--------------

Two copies of the RTL, neither committed, were each built with the new testbench and run
with all twelve runs, outside sign-off:

.. list-table::
   :header-rows: 1

   * - Change in the copy (``fle_slice_stage.sv``)
     - Runs failing
     - First error of ``test=workload``
   * - stage 3's exact-match enable tied to 1 outside BIST, as mutant 93
     - 12 of 12
     - slice 0 macro 6 (stage 3 exact match) made 30248 reads and 256 writes at the end
       of the run, allowed 2200 and 256
   * - ``here`` taken as 1 in stage 4's range enable, as mutant 96
     - 10 of 12, ``reset_broadcast`` and ``resets`` pass
     - slice 0 macro 9 (stage 4 range) made 26664 reads and 256 writes at the end of the
       run, allowed 2200 and 256

Mutant figures
--------------

.. list-table::
   :header-rows: 1

   * - Draw
     - fle_slice, before
     - fle_slice, V3
     - fle, before
     - fle, V3
   * - all modules (bar 26 of 30)
     - 29 of 30, mutant 11 set aside
     - 29 of 30
     - 30 of 30
     - 30 of 30
   * - control logic (bar 14 of 20)
     - 18 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20

At the slice level ``test=readback_starve`` now catches mutants 93, 96 and 11 (``slice 0
macro 6 (stage 3 exact match) made 6032 reads and 65 writes at the end of the run, allowed
915 and 65`` for mutant 93). Mutant 30, which replaced mutant 11 in the earlier draw, is
no longer drawn. Survivor 10, the test-mode input of the reset synchronizer's inverter
stuck at 0, is the equivalent mutant that V2 describes. The slice's figures before come
from a run on commit 47b4bd9, the top's from CI run C4 on commit 8224ef7, whose RTL and
testbench are the same. The top was not run again before the change. At the top the
V3 run draws the same mutants with the same verdicts as C4, with two proved equivalent in
the whole draw and three in control logic.

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
     - Time
   * - fle_slice lock, design, bench, mutants, before
     - PARTIAL, 4 checks passed, bench 15 of 15 items
     - 414 s (bench 159 s, mutants 410 s)
   * - fle_slice lock, design, bench, mutants, V3
     - PARTIAL, 4 checks passed, bench 15 of 15 items
     - 363 s (bench 176 s, mutants 360 s)
   * - fle lock, design, bench, mutants, V3
     - PARTIAL, 4 checks passed, bench 16 of 16 items
     - 845 s (bench 160 s, mutants 842 s)

The twelve bench runs took 30.6 s of CPU time together at the slice level in V3 against
24.8 s before, and 31.0 s at the top, on a machine under a load of about 14 on 15 cores,
within sign-off's 40 s.

Not run
-------

Coverage and the gate-level simulation of the bench on the synthesized and final
netlists were not run. The count relies on each macro model telling its slice and stage
from its instance name, as ``test=bist_fault`` already does in those netlists. The BIST
run through the TAP (``fle_bist_tap_tb``) was run once on the RTL with the new models in
the simulator and passed.

Verification run V2
===================

V2 answers the mutant survivors of V1 with better tests. It is the testbench of this record on
the RTL of commit 81db0ee, with sign-off's lock, design, bench and mutants checks at both levels.
The RTL and the mutant draw are those of V1, and the bench keeps its twelve runs.

Added to the testbench
----------------------

**Scan shift.** ``test=resets`` now begins with a scan shift. With ``test_mode`` and ``scan_en``
high and clk at 100 MHz, the bench drives random bits on all 72 ``scan_in`` pins in each of
1,096 cycles, once while clk is high and once while it is low. No ``scan_out`` may change while
clk is high, after the rising edge. Each must show the bit driven in the low phase after as many
cycles as its chain has flops, at most the specification's 1,000, and the random bits put both
levels on every pin. The RTL has no flops in the chains, so there every ``scan_out`` follows its
``scan_in`` through the lockup latch while clk is low, in the same cycle, and holds while clk is
high. The step ends with a core reset in functional mode, because a shift leaves the registers
in any state.

The shift is a step of ``test=resets``, since sign-off allows a bench twelve runs and the bench
already has twelve. It also accepts stitched chains, so that the run can pass in gate-level
simulation of the final netlists, where a chain passes the slice's flops, the lockup latch and
the top's flops. Two copies of the RTL with flops added to every chain, 950 before the latch, and
900 before and 60 after it, passed with depths of 950 and 960.

**MBIST_STATUS map.** Every status read now checks the fail map whatever done shows. The interface
says that MBIST_STATUS keeps the map of the last completed run while done is low, across core
resets too, and all completed runs of one bench run leave the same map. Until the TAP has taken a
map after its own reset, a read may also show zeros.

V1 took the reset value of the BIST macro select to be unobservable. It is not. With the select
reset to 1, the BIST read check is armed in the first cycle after the slice leaves reset. It
compares row 0 of every macro with an all-zero word and sets the fail bit of each macro whose row
0 is not zero, as every row is after a run. If the core reset falls in the two tck cycles between
the TAP's sampling of done and its taking of the map of a run that has just ended, MBIST_STATUS
then shows those bits. The core reset 18 cycles after the end of a run in ``test=resets`` lands
there, but V1 compared the map only when done was read high.

Mutant figures
--------------

.. list-table::
   :header-rows: 1

   * - Draw
     - fle, V1
     - fle, V2
     - fle_slice, V1
     - fle_slice, V2
   * - all modules (bar 26 of 30)
     - 29 of 30
     - 30 of 30
     - 28 of 30
     - 29 of 30
   * - control logic (bar 14 of 20)
     - 19 of 20
     - 20 of 20
     - 18 of 20
     - 18 of 20

At the top, ``test=resets`` catches the inverted lockup input of slice 2's chain 1 (mutant 14) and
the BIST macro select reset to 1 in slice 4 (mutant 104). At the slice level it catches the lockup
input of chain 4 stuck at 0 (mutant 7). Lock, design and bench pass at both levels. On a shared
machine under a load of about 16 on 15 cores, sign-off's bench check took 35.3 s (fle_slice) and
30.1 s (fle) for the twelve runs, against 25.5 s and 21.1 s in V1. Run back to back on one core,
``test=resets`` took 7.5 s against 5.7 s for V1's bench, so the shift costs about 2 s, because every
clock gate is open while it runs.

Bad-input runs
--------------

Each copy of the RTL below carries one fault in every slice. ``test=resets`` was run on it with
the V2 bench, and the equivalent faults also with all twelve runs.

.. list-table::
   :header-rows: 1

   * - Change in the copy
     - Check
     - Outcome
   * - lockup latch input inverted (``fle_lockup.sv``)
     - scan_out follows scan_in
     - fail, 72 errors: "scan_out[0] does not follow scan_in[0] through any chain of up to
       1000 flops"
   * - lockup latch input stuck at 0
     - scan_out follows scan_in
     - fail, 72 errors
   * - lockup latch replaced by a wire
     - scan_out held while clk is high
     - fail, 1,096 errors: "scan_out went from ... to ... while clk was high"
   * - BIST macro select reset to 1 (``fle_slice_bist.sv``)
     - map whatever done shows
     - fail: "MBIST_STATUS done 0 map ffffffffffffffffffff after a core reset 18 cycles from the
       end of a run, expected 00000000000000000000". The V1 bench passes all twelve runs on
       this copy.
   * - test-mode input of the synchronizer's inverter tied to 0 (``fle_reset_sync.sv``)
     - all twelve runs
     - pass, as expected of an equivalent fault
   * - exact-match enable tied to 1 outside BIST, range enable on whenever the stage holds a
       range command (``fle_slice_stage.sv``)
     - all twelve runs
     - pass, as expected of a fault that no port shows

The faulty-macro run (``tests/run_faulty_macro.py``) passes with the V2 bench.

Survivors
---------

**Test-mode input of the reset synchronizer's inverter stuck at 0** (``fle_reset_sync.sv``). The
mutant is equivalent. With ``test_mode`` low the inverter gives 1 as before. With ``test_mode``
and ``rst_n`` high, the AOI22's second pair holds the output at 0 by itself. With ``rst_n`` low,
the asynchronous clear holds the last synchronizer stage at 0, so the first pair is 0 whatever the
inverter gives, and the output is 1 in both. Sign-off's proof cuts kit cells out of the design,
so it cannot show this.

**Macro enables on when no read is needed** (``fle_slice_stage.sv``, mutants 93 and 96 of the
slice's draw). The extra reads leave the macros' contents as they are. The read data registers
that they reload are used only by the compare, the read-back and the BIST check, each one edge
after a read of its own, so no output changes in any cycle. A check on the enables must name
signals inside the design, which sign-off's design check refuses in a bench, and the mutants are
simulated on a flattened netlist that has none of the RTL's inner names. Both stay as survivors
within the bar, and sign-off sets the same fault at the macro's own enable pin aside as an unused
read.

Not run
-------

Gate-level simulation of the new step on the final netlists belongs to the whole sign-off run and
was not run for V2.

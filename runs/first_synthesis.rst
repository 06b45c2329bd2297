First synthesis and the choice of STAGES
========================================

Run S1, on 2026-12-25. Synthesis at the slow corner (LVT, RVT and SLVT libraries, both
macro views), with registers kept by name, from the slice RTL of commit f72df50 and the
top RTL in its first compiling form, once for each candidate value of ``STAGES``. The
slice was synthesized whole. The top was synthesized with ``fle_slice`` as a black box.
The script is the project's synthesis script under tools/, with the flow SDC of each
level.

.. list-table::
   :header-rows: 1

   * - STAGES
     - Slice cells
     - Slice registers
     - Top cells
     - Block cells (8 slices and top)
   * - 3
     - 13,151
     - 4,391
     - not run
     - about 123,000
   * - 4
     - 17,122
     - 5,792
     - 18,521
     - 155,497
   * - 5
     - 21,793
     - 7,692
     - 19,260
     - 193,604

The plan sets ``STAGES`` to the value whose block cell count comes nearest the planned
213,000, and allows five only if four stages fall short of that estimate by more than
one stage's worth. Four stages fall short by 57,503 cells, and one stage is worth
193,604 - 155,497 = 38,107 cells. Five stages come within 19,396 cells. ``STAGES`` is
therefore 5, set in ``fle_pkg``.

The consequences are those that the plan and its design review foresee for five stages.
The result vector is 80 bits (``RW`` = 80), which changes the action stage's interface
from the specification's 64 bits. Each slice has ten macros, so the block has 80 in
place of the 64 of the size estimate, and the fail map of each slice has ten bits. The
latency without contention is 20 cycles, inside the bound of 21. The output FIFO holds
3 x 5 + 4 = 19 credits.

Scan chains follow from the register counts at five stages. About 7,680 slice flops and
7,800 top core flops give about 69,200 scan flops, so 64 chains would average over 1,080
flops. Nine chains a slice give 72 chains averaging about 962 flops, with room for the 2%
balance under the limit of 1,000. ``SLICE_CHAINS`` is 9.

The slice's width grows with the fifth stage column, so the block's outline comes out
near 8.4:1 at the planned height, against the specification's target of about 7:1. This
is listed as open in the README.

Run P6: the 7:1 floorplan
=========================

P5's outline was 8.61:1 (block 1,497.7 x 173.9 um), because five stages widened each
slice while its height stayed at what the macros and two bands needed. The parser and the
action stage are placed to the block's outline, so the slice now takes its height from
the block's aspect ratio. The floorplan generator (commit ee7d101) solves for the slice
height at which eight slices in a row, with the top's strips and channels, make 7:1 at a
slice core of 53% utilization, then places the columns in that width.

Five west-facing columns with a channel each no longer fit: 162.9 um less five macros of
16.72 um leaves 78.3 um, about 15.7 um a channel and 11.7 um of rows, under the 14 um that
still get taps. The columns now stand back to back in pairs: stage 0 faces east into
channel 0, which stage 1 faces from the west; stage 2 faces east into channel 1 with stage
3; stage 4 faces east into channel 2, which also holds the output FIFO. The channels share
the logic width by the register area of the stages they serve, the FIFO's counting with
stage 4. The first try put the lone column at the east end (stage 0 alone in a west
channel); with the FIFO's 648 um2 of flops in the last channel that left channel 0 with
11.8 um of rows, and the generator stopped on its tap rule.

.. list-table::
   :header-rows: 1

   * - Figure
     - P5
     - P6
   * - slice outline
     - 181.440 x 154.980 um
     - 162.864 x 173.610 um
   * - block outline
     - 1,497.744 x 173.880 um, 8.61:1
     - 1,349.136 x 192.510 um, 7.01:1
   * - die area, slice and block
     - 28,119.6 and 260,427.7 um2
     - 28,274.8 and 259,722.2 um2 (goals 28,400 and 261,000)
   * - utilization at the floorplan
     - 52.9% planned
     - 52.7% planned, 52.5% with the taps placed
   * - channel rows beside the macros
     - five of 15.568 um
     - 22.480, 17.296 and 29.232 um
   * - south and north bands
     - 19.44 and 8.34 um
     - 38.88 and 7.53 um
   * - slice setup at placement (func, SS)
     - +46.5 ps
     - +93.9 ps
   * - top setup at placement (func, SS)
     - +63.9 ps
     - +23.6 ps

The project's target check on the placed slice passes: 53.0% placed, no cell in a
keep-out, every row gap beside a macro abutted or at least 14 um, every SRAM's pins facing
a logic channel (orientations N and FN), pins on their edges, chains of 853 to 854 flops.
The check's orientation item now asks for a channel on the pin side rather than the west;
a DEF with stage 0's exact-match macro turned back to N fails it. The flow's stage check
allows R0 and MY. The output FIFO's fence (802.9 um2 of cells) fills 30.0% of its rows.

Placement run P5
================

P5 placed both levels from commit 9e92162 by ``make slice-place`` and ``make top-place``
at eight threads. Two changes decided it.

The output FIFO had spread along the slice's north band from x = 39 to 160 um (P4),
against the plan's place for it in the last stage's channel (review finding R7). A fence
built from the floorplan geometry now holds the FIFO's registers and the gates that feed
only them in the west part of the last channel (x 145.1 to 158.3 um), and the result
register in the north band's east end. The FIFO's cells now lie between x = 147.8 and
157.6 um. The last channel's rows are 50.0% used, the FIFO's fence 59.3%.

The top's 72 scan inputs had no buffer over up to 1.4 mm, because the flow repaired in
func mode, where the SDC holds them by case analysis. A repair of design rules under the
func and shift constraints together, before detailed placement at both levels, added 405
repeaters on those nets, mostly in the north strip, and cleared 71 slew and 18
capacitance faults in shift.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - P4 WNS (ps)
     - P5 WNS (ps)
     - P5 TNS (ps)
   * - slice, func, capture and mbist
     - +30.2
     - +46.5
     - 0
   * - slice, shift
     - +505.8
     - +413.2
     - 0
   * - top, func, mbist and tap
     - -9.7
     - +63.9
     - 0
   * - top, capture
     - -9.7
     - +74.8
     - 0
   * - top, shift
     - -550.1
     - +323.5
     - 0

Hold at FF after placement, before the clock tree and any hold repair: slice -38.4 ps
in func and -43.2 ps in shift, top +5.6 ps. Overflow 0.097 (slice) and 0.098 (top). Cell
area with taps 4,600.3 um2 in the slice and 4,675.0 um2 in the top. SLVT cells 1.5% of
the slice and 3.0% of the top. Stage checks pass at both levels.

P4's -9.7 ps path (a slice's scan-out latch into a top flop's scan input) now has +84.3 ps
from the new placement, not from a repair aimed at it, so its margin can move. Still
open: the shift repair runs before detailed placement only, not after the clock tree or
global routing; 118 um2 of stage 4's registers moved into channel 3 beside the fence.

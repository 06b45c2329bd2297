Slice routing and first sign-off, run R1
========================================

R1 took the slice of P5 through clock tree synthesis, global and detailed routing, fill
and GDS with the stages of commit f6bb30a (``make slice-final``, six threads), and ran the
whole sign-off on it once, ``signoff run signoff/fle_slice.toml`` at six cores, in 35
minutes. The bench in that run was the working copy between commits b9431b0 and e036358.
The verdict was SIGNOFF FAIL: 23 checks passed, gatesim, ir, drc and clocks failed, and
record could not run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS func (ps)
     - Setup FF func (ps)
     - Hold SS / FF func (ps)
     - Setup SS shift (ps)
     - Hold SS / FF shift (ps)
   * - place (P5, ideal clocks)
     - +46.5
     -
     - not timed / -38.4
     - +413.2
     - not timed / -43.2
   * - clock tree
     - +16.6
     - +165.7
     - +24.7 / +15.0
     - +526.3
     - +24.7 / +15.0
   * - global route
     - +65.2
     - +188.9
     - +22.6 / +15.1
     - +484.7
     - +22.6 / -0.7
   * - detailed route, extracted
     - +98.3
     - +197.7
     - +21.5 / +2.8
     - +592.0
     - +21.5 / -6.5

Sign-off's own timing, on its extracted parasitics: setup +107.3 ps at SS in func,
capture and mbist, +604.8 ps in shift; hold +6.9 ps (func) and +0.6 ps (shift) at FF;
slack passes all 84 items. Clock latency 302 ps at SS, 214 at TT, 165 at FF; skew 93.5
ps; clock-pin slew 46.7 ps at TT against 60. Power 47.0 mW, 28.5 of it in the macros
(estimates, from the typical-only macro views). Cell area 5,326.7 um2, 35,318 placed
cells, 57.0% utilization, 338,051 um of wire, zero router violations, overflow zero at
global routing after the M6 adjustment was lowered to 0.05. Hold repair added 8,181
buffers, 6,226 of them in func, where the repair stopped at its 20% cap, and 1,955 in
shift. SLVT cells 2.3%.

Failing checks::

    FAIL  ir        0 of 2   VDD 2.71% (19.0 mV), VSS 2.77% (19.4 mV), limit 0.4%
    FAIL  drc       3 of 4   V1.S.3, 53 markers in 61 of 304 windows
    FAIL  clocks   14 of 20  port skew 74.3 ps at SS (u_bist.start at 376.5 ps, mean 302.2)
    FAIL  gatesim   0 of 24  cycle 2 (1500) slice 1 returned tag f67c but no lookup is outstanding
    ERROR record    0 of 1   runs/signoff.csv has no row for fle_slice

The gate-level failure was the bench's: it judged the outputs from the random start state
before ``rst_n`` first fell. Commit 4bd06ea makes the bench judge nothing before then, and
``signoff run signoff/fle_slice.toml --only gatesim`` on the same layout then passed 24 of
24 (run G1, 8 minutes).

The other failures stand in signoff/pending. Next are a stronger slice grid (paired M2
rails, denser M5 straps, about a sevenfold cut in drop), the V1.S.3 markers, and the late
port registers in the north band.

Slice grid and clock tree, runs R2 and R3
=========================================

R2 and R3 took the slice from its floorplan to GDS again after the three misses of run R1
(IR drop, V1.S.3 and port register skew), and each was followed by a whole sign-off run,
``signoff run signoff/fle_slice.toml --record`` at eight cores. R2 ran from the working
copy that became commits 782dcb2 and 055b397, and R3 from commit 3f3656c (its sign-off in
a clean clone of that commit, 46 minutes). Neither changed the RTL or the constraints.

Grid (R2)
---------

In R1 the drop sat under clock buffers at the ends of rows beside the macro halos. A
single M1 rail is 0.018 um wide, about 70 ohm/um, and such a rail end hung up to 5.4 um
past its last via to the M5 straps, which put 19 mV under ``clkbuf_6_0__f_clk``. The grid
now pairs the M1 rails with M2 rails, joined at each strap, and halves the M5 strap pitch
to 2.7 um. The M6 straps, which are the slice's supply pins, are unchanged, so the LEF
that the top reads keeps its pins. With R1's instance powers and sign-off's layer
resistances, the same static solution gave 0.31% on R2's tree database and 0.28% on its
routed layout, against 2.71% for R1. Each rail via now also has an M2 end cap, and the
V1.S.3 markers (via corner spacing, 53 in R1) are gone.

The paired rails and straps take tracks from M2 and M5. Global routing then kept two
edges one track over their adjusted capacity at the left edges of two exact-match macros,
where the pins enter, with the M2 and M5 adjustments at 0.25, 0.15 and 0.10. Those edges
have free tracks, and the stage now lists such edges instead of stopping (one in R3). The
detailed router left no violation in R2 or R3.

Clock tree (R2 and R3)
----------------------

R1's port registers in the north band came up to 74 ps after the mean of all 1,219 port
registers. In R2 each stray register moved to the nearest net of the tree that brought it
back within 30 ps. That passed the port skew, but some of them moved onto a strong branch
net and took its slew at the clock pins below to 186 ps at TT, and the extra load put the
drop over the bar under that branch's buffer (0.40% and 0.44%).

The cause lay further up. The macros' clock pins went back onto the register tree straight,
three of them on one level-five net, and their load slowed the branches below, so that the
north band came 100 ps after the mean. In R3 each macro has a clock buffer of its own
beside its pin, fed from the nearest net that puts the macro 0 to 50 ps ahead of the
registers that feed it, and each group of stray port registers on one leaf net gets a
clock buffer fed from an earlier net, kept only while the slew on both nets stays within
65 ps at SS on estimated wires. The port registers then spread over 348 to 400 ps around a
mean of 356 ps, and three groups (16 registers, among them the nine scan lockup latches)
got a buffer.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - R1
     - R2
     - R3
   * - setup slack, SS func (ps)
     - +107.3
     - +54.7
     - +88.6
   * - hold slack, FF func / shift (ps)
     - +6.9 / +0.6
     - +3.8 / +3.8
     - +12.0 / +5.3
   * - clock latency SS / TT / FF (ps)
     - 302 / 214 / 165
     - 313 / 221 / 169
     - 306 / 216 / 166
   * - clock skew (ps)
     - 93.5
     - 156.5
     - 64.0
   * - port register skew, SS (ps, limit 50)
     - 74.3
     - within 50
     - 26.0
   * - clock-pin slew, TT (ps, limit 60)
     - 46.7
     - 186.4
     - 34.8
   * - static drop VDD / VSS (%, limit 0.4)
     - 2.71 / 2.77
     - 0.40 / 0.44
     - 0.30 / 0.27
   * - drc markers judged
     - 53 (V1.S.3)
     - 0
     - 0
   * - power (mW, 28.5 of it in the macros)
     - 47.0
     - 47.5
     - 47.3
   * - cell area (um2)
     - 5,326.7
     - 5,469.1
     - 5,246.9
   * - wire (um)
     - 338,051
     - 354,991
     - 343,981

R3's sign-off passed every check that it ran: slack (84 items), clocks, ir, drc on 61 of
304 windows, lvs by connectivity (the kit has no LVS deck), gatesim 24 of 24, mutants, and
the rest. It failed only on the pending rows of ir and clocks, under which nothing failed
any more, and those rows were removed. Run in a clone outside the project's folder, it had
no lock to compare (N/A), and its record check wrote the figures to runs/signoff.csv
rather than comparing them. The deciding run for the top's ``levels`` check is the whole
run from the project's folder that follows the bench change of run V2.

Excerpt of R3's report::

    PASS  slack        84 of 84 items passed
    FAIL  clocks       20 of 21 items passed    (the stale pending row only)
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  ir           2 of 3 items passed      (the stale pending row only)
    ir drop/VDD pass 0.29629 % (at most 0.4), 2.07 mV at clkbuf_leaf_5_clk (39.096, 74.25)
    clocks port_skew/func/SS/clk pass 0.026043 ns (at most 0.05), 0 of 1219 port registers over

The deciding run on R3's layout followed from the project's folder at commit 937a713, with
the bench of run V2 (commit b8778d9), as ``signoff run signoff/fle_slice.toml --record``
at eight cores in 45 minutes::

    PASS  lock         2 of 2 items passed
    PASS  slack        84 of 84 items passed
    PASS  clocks       20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS fle_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are the first row of runs/signoff.csv. The bench's scan step found every chain
of the final netlist at 853 or 854 flops in the gate-level runs.

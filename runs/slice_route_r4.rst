Slice run R4: port budgets for the top's skid registers, and the timing ECO stage
================================================================================

R4 took the slice from synthesis to GDS again with two changes, and was followed by a
whole sign-off run from the project's folder, ``signoff run signoff/fle_slice.toml -j 6
--record``, which ended in SIGNOFF PASS (about 51 minutes at six cores).

Why
---

In the top's run T1 the setup misses (-83.7 ps at SS, 259 endpoints) all ran from a slice's
``key_ready`` into the enables of the key skid clock gates beside it, and ``res_valid``
met the result skid's gates by only 14.6 ps (read from T1's sign-off layout with sign-off's
timer). The slice drove ``key_ready`` 967 ps after its clock port at SS: the path starts
at the slice's reset synchronizer and runs through the reset's buffer tree, two hold
buffers and the output buffer, because the slice's constraints gave the port 100 ps before
the edge, as if it met a register at the top. At the top it meets a clock gate's enable
through about 110 ps of the skid register's logic, and the gate is clocked about 130 ps
ahead of the registers it gates, with 70 ps of setup. The slice's constraints now give
``key_ready`` and ``res_valid`` 450 ps before the edge (50 + 110 + 130 + 70 = 360, taken
as 450; commit 29c14ea). No RTL changed.

The first layout of R4 missed hold by 0.1 ps at FF in sign-off, on ``cfg_data[126]`` into
a command register, which had +15.2 ps at FF on global routes (the flow's figure) and +0.6
ps once routed. The flow now has a timing ECO stage between detailed routing and the final
database (``flow/eco.tcl`` at commit 2ef3214, now ``tools/eco.tcl``): on the routed
layout's extracted wires it repairs setup and hold in the func and shift modes with the
place-and-route program's routed repair, which routes each round, extracts again and
undoes rounds that lose or leave router violations, and then fills the rows again. The
slice's hold margin there is 6 ps, since the top's flat timing read hold inside a block 4
to 6 ps worse than the block alone. On R4 the stage found 8 ends under the margin, put in
555 hold buffers (cells 33,688 to 34,243, cell area 5,170.1 to 5,219.3 um2) and left no
router violation::

    eco before: slow setup 57.1 hold -0.9 fast setup 193.7 hold 0.6 ...
    eco after: slow setup 57.0 hold 27.5 fast setup 193.6 hold 12.5 ...

These are the flow's figures, on one extraction for both corners.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - R3
     - R4
   * - setup slack, SS (ps)
     - +88.6
     - +64.4
   * - hold slack, FF (ps)
     - +5.3
     - +12.6
   * - clock latency SS / TT / FF (ps)
     - 306 / 216 / 166
     - 303 / 215 / 166
   * - clock skew (ps)
     - 64.0
     - 45.9
   * - port register skew, SS func (ps, limit 50)
     - 26.0
     - 19.9
   * - clock-pin slew, TT (ps, limit 60)
     - 34.8
     - 35.9
   * - static drop VDD / VSS (%, limit 0.4)
     - 0.30 / 0.27
     - 0.30 / 0.29
   * - power (mW)
     - 47.3
     - 46.8
   * - cell area (um2)
     - 5,246.9
     - 5,219.3
   * - wire (um)
     - 343,981
     - 339,129

Excerpt of the report::

    PASS  slack        84 of 84 items passed
    PASS  clocks       20 of 20 items passed
    PASS  ir           2 of 2 items passed
      drop/VDD 0.30043 % (at most 0.4), 2.1 mV at clkbuf_0__08683_ (53.244, 26.19)
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    figures: ... cell_area_um2=5219.3 ... power_mw=46.798 period_ns=1
      setup_slack_ns=0.06438 hold_slack_ns=0.012565
    SIGNOFF PASS fle_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
      goals, faults, record

Its figures replace R3's in runs/signoff.csv (synthesis gave 22,128 cells from the new
constraints, against 22,070). An earlier sign-off of R4's
first layout, before the ECO stage existed, was stopped after its slack check had shown the
0.1 ps hold miss; it wrote no record.

What R4 leaves open
-------------------

The slice's utilization is higher still (the 555 hold buffers), against the
specification's 53%; see the project's own checks. The slice's key_ready and res_valid
budget of 450 ps is now handed to the top in the integration notes.
